# Supply network and loads of one net

set net_name $::env(IR_NET)
set start [clock seconds]

# Load the database and the units
# Only the library units are needed, since every instance gets its power below.
read_db $::env(IR_DB)
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# Take the kit's resistances
# The kit leaves M8 and M9 without one. They get signoff's 0.01 per um, as in
# the ASAP7 notes of the closing guide, which is a little above the technology
# LEF's sheet resistance.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Set the supply
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Read the macro powers in mW by master
set macro_mw [dict create]
foreach item [split $::env(IR_MACRO_MW) " "] {
  if {$item ne ""} {
    lassign [split $item =] master power
    dict set macro_mw $master $power
  }
}

# Sum the logic area
# The logic estimate is spread over the standard cells in proportion to area.
# Taps and tie cells draw nothing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {$logic_area <= 0} {
  puts "ir_net: ERROR no standard cells in $::env(IR_DB)"
  exit 2
}
set logic_w_per_area [expr {$::env(IR_LOGIC_MW) * 1e-3 / $logic_area}]

# List every load with its power and its pin shapes on this net
# Pin shapes are in database units with the routing level of their layer.
set die [$block getDieArea]
set power_list [open $::env(IR_POWERS) w]
puts $power_list [format "# die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] \
  [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
puts $power_list "instance,master,x_um,y_um,power_mw"
set pin_list [open $::env(IR_PINS) w]
puts $pin_list "# dbu $dbu"
puts $pin_list "instance,level,x0,y0,x1,y1"
set total_mw 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![dict exists $macro_mw [$master getName]]} {
      puts "ir_net: ERROR no power given for macro [$master getName]"
      exit 2
    }
    set power [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
  } elseif {[$master getType] eq "CORE"} {
    set power [expr {$logic_w_per_area * double([$master getWidth]) * [$master getHeight]}]
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $power_list [format "%s,%s,%.3f,%.3f,%.6f" [$inst getName] [$master getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {$power * 1e3}]]
  set total_mw [expr {$total_mw + $power * 1e3}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      puts $pin_list [format "%s,%d,%d,%d,%d,%d" [$inst getName] [$layer getRoutingLevel] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
}
close $power_list
close $pin_list
puts "ir_net: $net_name loads listed, [format %.1f $total_mw] mW in all ([expr {[clock seconds] - $start}] s)"

# Write the resistor network
# write_pg_spice stops with map::at when it reaches the current sinks, after the
# resistor section is complete. The error is reported and the network is used,
# because the loads come from the lists above. The solver checks that the
# section ends with the sink header.
if {[catch {write_pg_spice -net $net_name -vsrc $::env(IR_VSRC) $::env(IR_SPICE)} message]} {
  puts "ir_net: write_pg_spice stopped at the sinks: $message"
}
puts "ir_net: $net_name network written ([expr {[clock seconds] - $start}] s)"
