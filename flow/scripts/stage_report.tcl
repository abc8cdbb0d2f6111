# Stage figures

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $::env(REPORT_DB) $::env(REPORT_SDC)

# Time the built tree after placement
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

# Annotate the wires
# Extracted parasitics where the stage has them, else the global route's or
# the placement's estimate.
switch $::env(REPORT_PARASITICS) {
  spef {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
  groute {
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures {}

# Sum cells and area
# Fillers and taps are left out of the counts, and hold buffers and SLVT cells
# are counted apart.
set cells 0
set cell_area 0.0
set macro_area 0.0
set hold_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] != "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match HB* [$master getName]]} {
      incr hold_cells
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lappend figures cells $cells
lappend figures cell_area_um2 [format %.1f $cell_area]
lappend figures utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]
lappend figures hold_delay_cells $hold_cells
lappend figures slvt_pct [format %.1f [expr {100.0 * $slvt_cells / $cells}]]

# Read slack at each corner
foreach scene {slow fast} {
  set scene_object [sta::find_scene $scene]
  foreach {check kind} {setup max hold min} {
    lappend figures ${check}_wns_${scene}_ps [format %.1f [expr {1e12 * min(0, [sta::worst_slack_scene $scene_object $kind])}]]
    lappend figures ${check}_tns_${scene}_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene_object $kind]}]]
  }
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
set report [open $::env(REPORTS_DIR)/${stage}_figures.txt w]
foreach {name value} $figures {
  puts "$stage: $name $value"
  puts $report "$name $value"
}
close $report
foreach {scene kind} {slow max fast min slow min} {
  report_checks -path_delay $kind -scenes $scene -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $::env(REPORTS_DIR)/${stage}_paths_${scene}_${kind}.txt
  report_checks -path_delay $kind -scenes $scene -group_path_count 200 -endpoint_path_count 1 -format end \
    > $::env(REPORTS_DIR)/${stage}_endpoints_${scene}_${kind}.txt
}
report_clock_skew -scenes slow > $::env(REPORTS_DIR)/${stage}_skew.txt
report_clock_skew -scenes fast >> $::env(REPORTS_DIR)/${stage}_skew.txt
