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
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
puts [format "outline: %d cells of %.0f um2, macros %.0f um2" $cell_count $cell_area $macro_area]

# Check that the macro array fits the frozen core
# Each bank column may lose up to one 2.16 um grid step to snapping, and each
# link column up to one lane period to find room for a supply pair.
proc master_width {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set array_width [expr {4 * ($::env(BANK_CHANNEL) + [master_width fakeram7_256x256]) \
  + 2 * ($::env(LINK_CHANNEL) + [master_width fakeram7_256x32]) + 4 * 2.16 + 2 * 6.144 \
  + 2 * $::env(EDGE_BAND_MIN)}]
if {$array_width > $core_width} {
  utl::error FLW 902 [format "macro array of %.1f um does not fit the core width of %.1f um" $array_width $core_width]
}

# Check the aspect ratio
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$aspect < 1.0 || $aspect > $::env(FLOORPLAN_ASPECT_MAX)} {
  utl::error FLW 901 [format "outline aspect %.3f is outside 1 to %s" $aspect $::env(FLOORPLAN_ASPECT_MAX)]
}

# Record the synthesized area for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f, utilization %.1f%% (planned %.0f%%)" \
  $die_width $die_height $core_width $core_height $aspect \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100 * $::env(FLOORPLAN_UTILIZATION)}]]
