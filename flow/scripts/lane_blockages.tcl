# Reserved M7 lane stripes

source [file join [file dirname [info script]] lanes.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[[ord::get_db] getTech] findLayer M7]

# Block each stripe over the whole die
# The blockages go in after the power grid, because pdngen treats any M7
# obstruction as a channel to repair. The grid keeps out of the stripes by its
# own strap positions.
set blocked 0
set stripes [lane_stripes $block]
foreach stripe $stripes {
  lassign $stripe x0 x1
  odb::dbObstruction_create $block $m7 $x0 [$die yMin] $x1 [$die yMax]
  set blocked [expr {$blocked + $x1 - $x0}]
}
puts [format "lanes: %d M7 stripes block %.1f%% of the die width" \
  [llength $stripes] [expr {100.0 * $blocked / ([$die xMax] - [$die xMin])}]]
