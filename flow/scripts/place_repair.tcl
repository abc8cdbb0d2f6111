# Placement timing repair

# Repair setup on the legal placement
# Global placement only sizes for its own estimate, so the placed design is
# repaired here on every failing endpoint, with the HB cells still barred and
# SLVT free. The repaired cells are legalized again in place.
source [file join [file dirname [info script]] place_dont_use.tcl]

# Seat the input port buffers at their pins
# Global placement sees the same wire length wherever a port buffer stands
# between its pin and its loads, and left some far inside: on R26's placement
# m_axis_tready's buffer stood 138 um from its pin, so that the SDC's driving
# cell drove the wire (82.5 ps at SS). At its pin the buffer drives it.
if {[info exists ::env(PLACE_INPUT_BUFFERS_AT_PINS)] && $::env(PLACE_INPUT_BUFFERS_AT_PINS) eq "1"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match input* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      continue
    }
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $inst setLocation $x $y
    incr moved
  }
  detailed_placement
  puts "place: $moved input buffers seated at their pins"
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0 -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Connect the supply pins of new and resized cells
global_connect
