# Lane stripe geometry

# List the reserved M7 stripes as {x0 x1} in database units
# Tracks LANE_FIRST_TRACK to LANE_FIRST_TRACK + LANE_TRACKS - 1 of every
# LANE_PERIOD_TRACKS are reserved. Each stripe stops short of the neighbouring
# tracks by the M7 spacing, so the tracks either side of it stay usable.
proc lane_stripes {block} {
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set edge [expr {max(0, $pitch - [$m7 getWidth] / 2 - [$m7 getSpacing])}]
  set stripes {}
  for {set i $::env(LANE_FIRST_TRACK)} {$i < [llength $tracks]} {incr i $::env(LANE_PERIOD_TRACKS)} {
    set last [expr {min($i + $::env(LANE_TRACKS) - 1, [llength $tracks] - 1)}]
    lappend stripes [list [expr {[lindex $tracks $i] - $edge}] [expr {[lindex $tracks $last] + $edge}]]
  }
  return $stripes
}
