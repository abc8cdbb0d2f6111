# Clock tree and slack at global route

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set or_name u_clock_switch.u_core_or.three_inputs.u_cell
set tree_reports $::env(REPORTS_DIR)/$name

# Collect the core clock's register pins
# Walk down from the OR through buffers, inverters and clock gates.
proc tree_register_pins {root_net} {
  set found {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set gated [$inst findITerm GCLK]
      if {$gated ne "NULL"} {
        if {[$gated getNet] ne "NULL"} {
          lappend pending [$gated getNet]
        }
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}

# Read a pin's late rising arrival of the 400G clock at one scene
proc tree_arrival {pin scene} {
  set vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0]
  set latest ""
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key key_clock corner edge
    if {$key_clock eq "clk_line_hi" && $corner eq $scene && $edge eq "rise" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}

# Sum up the sinks' arrivals
proc tree_spread {pins scene} {
  set values {}
  set latest {"" -1e9}
  set earliest {"" 1e9}
  foreach pin $pins {
    set time [tree_arrival $pin $scene]
    if {$time eq ""} {
      continue
    }
    lappend values $time
    if {$time > [lindex $latest 1]} {
      set latest [list $pin $time]
    }
    if {$time < [lindex $earliest 1]} {
      set earliest [list $pin $time]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $earliest 1] [lindex $latest 1] $mean [lindex $earliest 0] [lindex $latest 0]]
}

# Find the clock input of a clock cell
# The OR takes the input with the latest arrival, which is the branch in use.
proc tree_clock_input {inst scene} {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm GCLK] ne "NULL"} {
    return [$inst findITerm CLK]
  }
  if {[string match OR* $master]} {
    set best NULL
    set best_time -1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set time [tree_arrival "[$inst getName]/[[$iterm getMTerm] getName]" $scene]
        if {$time ne "" && $time > $best_time} {
          set best $iterm
          set best_time $time
        }
      }
    }
    return $best
  }
  return [$inst findITerm A]
}

# List the stages from the clock pin to a sink
# Each row gives the stage's driver, its output arrival, and the net it drives:
# fanout, half perimeter and the wire's capacitance.
proc tree_stages {sink scene corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [split $sink /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set rows {}
  while {1} {
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    set box [$net getTermBBox]
    set hpwl [expr {double([$box dx] + [$box dy]) / $dbu}]
    set sta_net [get_nets [$net getName]]
    set wire_cap [expr {[$sta_net wire_capacitance $corner max] * 1e15}]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    if {$driver eq "NULL"} {
      set rows [linsert $rows 0 [list [$net getName] port "" "" $fanout $hpwl $wire_cap]]
      break
    }
    set inst [$driver getInst]
    set out_time [tree_arrival "[$inst getName]/[[$driver getMTerm] getName]" $scene]
    set rows [linsert $rows 0 [list [$inst getName] [[$inst getMaster] getName] $out_time "" $fanout $hpwl $wire_cap]]
    set iterm [tree_clock_input $inst $scene]
    if {$iterm eq "NULL"} {
      break
    }
  }
  set sink_time [tree_arrival $sink $scene]
  set text [format "%-48s %-22s %8s %7s %6s %8s %8s\n" stage cell "out ps" "step" fanout "hpwl um" "wire fF"]
  set previous 0.0
  foreach row $rows {
    lassign $row stage cell time - fanout hpwl cap
    if {$time eq ""} {
      set time 0.0
    }
    append text [format "%-48s %-22s %8.1f %7.1f %6d %8.1f %8.2f\n" [string range $stage end-47 end] $cell \
      [expr {$time * 1e12}] [expr {($time - $previous) * 1e12}] $fanout $hpwl $cap]
    set previous $time
  }
  append text [format "%-48s %-22s %8.1f %7.1f\n" [string range $sink end-47 end] sink [expr {$sink_time * 1e12}] \
    [expr {($sink_time - $previous) * 1e12}]]
  return $text
}

# Report the tree on one estimate
proc tree_report {label file} {
  set block [ord::get_db_block]
  set or_inst [$block findInst u_clock_switch.u_core_or.three_inputs.u_cell]
  set pins [tree_register_pins [[$or_inst findITerm Y] getNet]]
  sta::worst_slack_cmd max
  set out [open $file w]
  foreach {scene corner} {slow slow fast fast} {
    lassign [tree_spread $pins $scene] count earliest latest mean first last
    set line [format "tree %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" $label $scene \
      $count [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {$mean * 1e12}] [expr {($latest - $earliest) * 1e12}]]
    puts $line
    puts $out $line
    if {$scene eq "slow"} {
      puts $out "\nLatest register at $scene\n[tree_stages $last $scene [sta::find_scene $corner]]"
      puts $out "Earliest register at $scene\n[tree_stages $first $scene [sta::find_scene $corner]]"
    }
  }
  close $out
}

# Time with the built tree
# The constraints take the tree's mean arrival for the port budgets once they
# know that the tree is built.
set ::clock_tree_built 1
source $::env(TEAM_SDC_FILE)
set_propagated_clock [all_clocks]

# Compare the placement estimate with the global route
estimate_parasitics -placement
tree_report placement ${tree_reports}_tree_placement.txt
if {[info exists ::tree_placement_only]} {
  return
}
estimate_parasitics -global_routing
tree_report groute ${tree_reports}_tree_groute.txt

# Read slack on the global route
set figures {}
foreach scene {slow fast} {
  set scene_object [sta::find_scene $scene]
  foreach {check kind} {setup max hold min} {
    lappend figures ${check}_wns_${scene}_ps [format %.1f [expr {1e12 * min(0, [sta::worst_slack_scene $scene_object $kind])}]]
    lappend figures ${check}_tns_${scene}_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene_object $kind]}]]
  }
}
set report [open ${tree_reports}_timing.txt w]
foreach {figure value} $figures {
  puts "$name: $figure $value"
  puts $report "$figure $value"
}
close $report
foreach {scene kind} {slow max fast min} {
  report_checks -path_delay $kind -scenes $scene -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > ${tree_reports}_paths_${scene}_${kind}.txt
  report_checks -path_delay $kind -scenes $scene -group_path_count 300 -endpoint_path_count 1 -format end \
    > ${tree_reports}_endpoints_${scene}_${kind}.txt
}
