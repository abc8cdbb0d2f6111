# Core outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set utilization $::env(FLOORPLAN_UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "outline: %d cells of %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%" \
  $cell_count $cell_area $macro_area $core_area [expr {100 * $utilization}]]

# Find the width that the macro array needs
# Each bank column may lose up to one 2.16 um grid step to snapping, and each
# link column up to one lane period to find room for a supply pair.
proc master_width {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set array_width [expr {4 * ($::env(BANK_CHANNEL) + [master_width fakeram7_256x256]) \
  + 2 * ($::env(LINK_CHANNEL) + [master_width fakeram7_256x32]) + 4 * 2.16 + 2 * 6.144 \
  + 2 * $::env(EDGE_BAND_MIN)}]

# Size the die in whole lane-bus periods
# The die width is a whole number of 6.144 um M7 stripe periods, so the reserved
# stripes sit alike at both edges. The height then restores the utilization.
set margin 2.16
set period 6.144
set row_height 0.27
set width_needed [expr {max(sqrt($core_area), $array_width) + 2 * $margin}]
set die_width [expr {ceil($width_needed / $period) * $period}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]

# Check the aspect ratio
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$aspect < 1.0 || $aspect > $::env(FLOORPLAN_ASPECT_MAX)} {
  utl::error FLW 901 [format "outline aspect %.3f is outside 1 to %s" $aspect $::env(FLOORPLAN_ASPECT_MAX)]
}

# Record the synthesized area for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $aspect \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
