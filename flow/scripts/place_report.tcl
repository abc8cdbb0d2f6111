# Placement figures

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures {}

# Sum cells and area
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] != "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lappend figures placed_cells $cells
lappend figures cell_area_um2 [format %.1f $cell_area]
lappend figures utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Read slack at each corner
foreach scene {slow fast} {
  set scene_object [sta::find_scene $scene]
  lappend figures setup_wns_${scene}_ps [format %.1f [expr {1e12 * min(0, [sta::worst_slack_scene $scene_object max])}]]
  lappend figures setup_tns_${scene}_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene_object max]}]]
}

# Read the 400G core clock's slack
sta::redirect_string_begin
report_checks -path_delay max -scenes slow -path_group clk_line_hi -group_path_count 1 -format slack_only
set text [sta::redirect_string_end]
if {![regexp {clk_line_hi\s+(-?[0-9.]+)} $text -> slack]} {
  utl::error FLW 960 "no clk_line_hi path group in the timing report"
}
lappend figures func400_wns_slow_ps [format %.1f [expr {min(0, $slack)}]]

# Write figures and the worst paths
set report [open $::env(REPORTS_DIR)/place_figures.txt w]
foreach {name value} $figures {
  puts "place: $name $value"
  puts $report "$name $value"
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/place_paths_slow.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/place_endpoints_slow.txt
