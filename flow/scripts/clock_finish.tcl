# Clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the ungated leaf buffers
# Walk down from the net that feeds the registers through the builder's
# buffers, and stop at clock gates and registers.
proc clock_leaf_buffers {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set drives_registers 0
      foreach load [$output getITerms] {
        set load_master [[$load getInst] getMaster]
        if {[string match BUF* [$load_master getName]]} {
          continue
        }
        if {[[$load getMTerm] getName] eq "CLK"} {
          set drives_registers 1
        }
      }
      if {$drives_registers} {
        lappend leaves $inst
      }
      lappend pending $output
    }
  }
  return $leaves
}

# Hang each macro one level above the registers
# A macro clock pin joins the input net of the nearest ungated leaf buffer, so
# that it is clocked about one buffer delay ahead of its registers.
set root_net [[[$block findInst [lindex $::clock_trunk_buffers end]] findITerm Y] getNet]
set leaves [clock_leaf_buffers $root_net]
puts "clock: [llength $leaves] ungated leaf buffers below [$root_net getName]"
if {[llength $leaves] == 0} {
  utl::error FLW 981 "no leaf buffer found for the macro clock pins"
}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$leaf_box xMin] - [$pin_box xMin]) + abs([$leaf_box yMin] - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set tap [[$best findITerm A] getNet]
  $iterm connect $tap
  puts [format "clock: %s/%s on %s, %.1f um from leaf %s" $inst_name $pin_name [$tap getName] \
    [expr {$best_distance / double($dbu)}] [$best getName]]
}

# Time with the built tree
# The constraints take the tree's mean arrival for the port budgets only once
# they know that the tree is built.
set ::clock_tree_built 1
source $::env(TEAM_SDC_FILE)
estimate_parasitics -placement

# Repair setup on the worst paths, then hold
# Setup repair is held to the worst endpoint, and can be left out, while the
# RTL still misses its clock by hundreds of picoseconds. Hold repair stops at a
# share of new buffers, so that a poor tree shows as misses rather than as
# tens of thousands of delay cells.
if {$::env(CTS_SETUP_REPAIR)} {
  repair_timing -setup -repair_tns $::env(CTS_SETUP_TNS_PERCENT) -setup_margin 0 -verbose
}
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
  -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 982 "hold repair stopped early: $message"
}
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
