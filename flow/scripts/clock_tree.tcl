# Core clock structure

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell $::env(CLOCK_TRUNK_CELL)

# Clone the large unit gates
source [file join [file dirname [info script]] clock_gate_split.tcl]

# Find the clock pins
set pin_x 0.0
set pin_y 0.0
set pins {clk_line_hi clk_line_lo scan_clk apb_pclk}
foreach name $pins {
  set box [[$block findBTerm $name] getBBox]
  set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
  set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
}

# Place the clock switch just inside the pins
# Gates first, then the OR cells, in a row 2 um into the core. The detailed
# placement after the tree legalizes them where they stand.
set core [$block getCoreArea]
set row_y [expr {[$core yMin] / double($dbu) + 2.0}]
set switch_cells {
  u_clock_switch.u_gate_hi.u_cell
  u_clock_switch.u_gate_lo.u_cell
  u_clock_switch.u_gate_scan.u_cell
  u_clock_switch.u_core_or.three_inputs.u_cell
  u_clock_switch.u_apb_gate_func.u_cell
  u_clock_switch.u_apb_gate_scan.u_cell
  u_clock_switch.u_apb_or.two_inputs.u_cell
}
# The core's branch gates and OR3 take the stronger SLVT cells, which took
# about 40 ps off the insertion delay of a trial tree.
set strong_cells [dict create \
  u_clock_switch.u_gate_hi.u_cell $::env(CLOCK_SWITCH_GATE_CELL) \
  u_clock_switch.u_gate_lo.u_cell $::env(CLOCK_SWITCH_GATE_CELL) \
  u_clock_switch.u_gate_scan.u_cell $::env(CLOCK_SWITCH_GATE_CELL) \
  u_clock_switch.u_core_or.three_inputs.u_cell $::env(CLOCK_SWITCH_OR_CELL)]
set x [expr {$pin_x - 4.0}]
foreach name $switch_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "clock switch cell $name not found"
  }
  if {[dict exists $strong_cells $name]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $strong_cells $name]]
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
  $inst setPlacementStatus PLACED
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + 0.5}]
}

# Find the core clock and its sinks
set or_cell [$block findInst u_clock_switch.u_core_or.three_inputs.u_cell]
set core_net [[$or_cell findITerm Y] getNet]
set or_x [expr {[lindex [$or_cell getLocation] 0] / double($dbu)}]
set or_y [expr {[lindex [$or_cell getLocation] 1] / double($dbu)}]

# Take the macro clock pins off the core clock
# They join the finished tree one level above the registers that feed them,
# so that they are clocked ahead of those registers (design review R13).
set ::macro_clock_pins {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $::macro_clock_pins] macro clock pins taken off [$core_net getName]"

# Find the middle of the registers
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr sinks
  }
}
set tap_x [expr {$sum_x / $sinks}]
set tap_y [expr {$sum_y / $sinks}]
puts [format "clock: %d sinks on the core clock, centred at %.1f %.1f um" $sinks $tap_x $tap_y]

# Build the trunk from the OR to the middle
# One buffer every trunk step, running north from the switch and then across
# to the tap point. The tree below the last buffer is left to the builder.
set step $::env(CLOCK_TRUNK_STEP)
set length [expr {abs($tap_y - $or_y) + abs($tap_x - $or_x)}]
set stages [expr {max(1, int(ceil($length / $step)))}]
# Each buffer goes in between the last driver and the registers, so the net
# that feeds the registers keeps its name and the trunk nets are new.
set ::clock_trunk_nets {}
set ::clock_trunk_buffers {}
set load_net [$core_net getName]
for {set i 1} {$i <= $stages} {incr i} {
  set travel [expr {$length * $i / $stages}]
  set rise [expr {abs($tap_y - $or_y)}]
  if {$travel <= $rise} {
    set location [list $or_x [expr {$or_y + $travel}]]
  } else {
    set location [list [expr {$or_x + ($tap_x > $or_x ? 1 : -1) * ($travel - $rise)}] $tap_y]
  }
  set buffer [insert_buffer -buffer_cell $trunk_cell -net $load_net -location $location \
    -buffer_name clock_trunk -net_name clock_trunk]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setPlacementStatus PLACED
  lappend ::clock_trunk_nets [[[$inst findITerm A] getNet] getName]
  lappend ::clock_trunk_buffers [$inst getName]
  puts [format "clock: trunk buffer %s at %.1f %.1f um" [$inst getName] {*}$location]
}

# Name the net below the trunk
# Synthesis named it after the first register it found, and the tree builder
# takes plain names in its net list.
$core_net rename core_clock_tree

# Route the trunk with double spacing
# Double spacing keeps its neighbours' coupling off the trunk. The wires keep
# the layers' own width: the kit's deck bars widths that are even multiples of
# the minimum (M4.W.3 to M7.W.3) and bends in M4 and M5 (AUX.3), and R25's
# double-width clock nets broke both, and left the router's 111 rect-only
# markers on M2, M4 and M5.
create_ndr -name clock_trunk -spacing *2
foreach net $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# Buffer each clock port
# A buffer of its own just inside each clock pin drives the pin's few sinks,
# because the tree builder is not given the port nets and would otherwise
# add two levels there.
set port_cell $::env(CLOCK_PORT_CELL)
foreach name $pins {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$core yMin] / double($dbu) + 1.0}]]
  set buffer [insert_buffer -buffer_cell $port_cell -net [[$bterm getNet] getName] -location $location \
    -buffer_name clock_port -net_name ${name}_buffered]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  $buffer_inst setPlacementStatus PLACED

  # Gather the port's registers by the buffer
  # The switch's enables and synchronizers are clocked straight from the
  # port, and placed where their logic pulled them they gave the net 190 ps
  # of slew at FF (R18). They move into the rows just north of the switch,
  # and the detailed placement after the tree legalizes them.
  set column 0
  foreach iterm [[[$buffer_inst findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [lsearch $switch_cells [$inst getName]] >= 0} {
      continue
    }
    set x [expr {[lindex $location 0] - 3.0 + 1.5 * ($column % 5)}]
    set y [expr {$row_y + 1.0 + 0.6 * ($column / 5)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr column
  }
  puts "clock: $column registers of $name gathered by its buffer"
}

# Build the core tree below the trunk
source [file join [file dirname [info script]] clock_core_tree.tcl]

# Give the tree builder the APB clock net only
# The trunk, the core tree and the port buffers stay as built, and each unit
# gate drives its registers directly.
set apb_or [$block findInst u_clock_switch.u_apb_or.two_inputs.u_cell]
set tree_nets [list [[[$apb_or findITerm Y] getNet] getName]]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "clock: tree nets $tree_nets"
