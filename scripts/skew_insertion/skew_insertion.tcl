# Core clock skew and insertion delay

source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(SKEW_MODE)
set corner_name $::env(CORNERS)
set database $::env(SKEW_DB)
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
set report_file $::env(SKEW_REPORT)
set skew_limit 80.0
set insertion_limit 350.0
set clock [dict get {func400 clk_line_hi func100 clk_line_lo shift scan_clk} $mode]
set branch u_clock_switch.[dict get {func400 u_gate_hi func100 u_gate_lo shift u_gate_scan} $mode].u_cell
set or_name u_clock_switch.u_core_or.three_inputs.u_cell
file delete -force $report_file
puts "skew_insertion: $mode mode, $clock, $corner_name corner, $database"

# Load one corner
# A session holds a single corner, because with several the latencies of one
# corner leak into the other.
if {[llength $corner_name] != 1} {
  error "skew_insertion: name exactly one corner in CORNERS, not '$corner_name'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database

# Read the mode's constraints
# The constraints take their port budgets from the built tree's mean arrival.
set ::clock_tree_built 1
cd $::env(SKEW_PROJECT)
read_sdc constraints/$mode.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Annotate the wires
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "skew_insertion: parasitics from $parasitics"

# Collect the core clock's sinks
# Walk down from the OR through buffers, inverters and clock gates. The line
# domain registers of the clock switch sit ahead of the OR and so are never
# reached, nor is the APB domain.
set block [ord::get_db_block]
set or_inst [$block findInst $or_name]
if {$or_inst eq "NULL"} {
  error "skew_insertion: core clock OR $or_name not found"
}
set registers {}
set macros {}
set gates {}
set others {}
set clocked_macros {}
set pending [list [[$or_inst findITerm Y] getNet]]
set visited {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$inst getMaster] isBlock]} {
      lappend macros $name
      dict set clocked_macros [$inst getName] 1
      continue
    }
    set lib_cell [[get_cells [$inst getName]] liberty_cell]
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL"} {
      lappend gates [$inst getName]
      if {[$gated getNet] ne "NULL"} {
        lappend pending [$gated getNet]
      }
    } elseif {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[get_property [[get_pins $name] liberty_port] is_register_clock]} {
      lappend registers $name
    } else {
      lappend others $name
    }
  }
}
puts [format "skew_insertion: %d registers, %d macro clock pins, %d clock gates below %s" \
  [llength $registers] [llength $macros] [llength $gates] $or_name]

# Free gate enables held high
# OpenSTA passes no rising edge through an ASAP7 clock gate whose enable or
# test enable is held at 1, as test_mode and scan_en hold them in shift mode.
# Their case analysis is lifted here. The gates' clock arcs don't depend on it,
# and the other branches stay stopped at their gates' outputs.
set held {}
foreach gate [concat $branch $gates] {
  foreach enable {ENA SE} {
    if {[sta::pin_sim_logic_value [get_pins $gate/$enable]] eq "1"} {
      lappend held $gate/$enable
    }
  }
}
if {[llength $held] > 0} {
  puts "skew_insertion: [llength $held] gate enables held at 1, lifting the case analysis on test_mode and scan_en"
  unset_case_analysis [get_ports {test_mode scan_en}]
}

# Check the clock at the OR
set or_clocks [lsort [lmap item [get_property [get_pins $or_name/Y] clocks] {get_name $item}]]
if {$or_clocks ne [list $clock]} {
  error "skew_insertion: the core clock OR carries {$or_clocks} in $mode mode, not $clock"
}

# Read the arrivals
# Late arrivals with the constraints' derates, counted from the clock's edge at
# the pin. They include the constraints' driver on the pin, which the pin's own
# load slows, and any buffer between the pin and the branch's gate.
set gate_arrival [get_property [get_pins $branch/CLK] arrival_max_rise]
set latencies {}
set unclocked {}
foreach name [concat $registers $macros] {
  set pin [get_pins $name]
  set late [get_property $pin arrival_max_rise]
  set clocks [lmap item [get_property $pin clocks] {get_name $item}]
  if {$late eq "" || abs($late) > 1e6 || $clocks ne [list $clock]} {
    lappend unclocked $name
    continue
  }
  dict set latencies $name $late
}

# Sum up registers and macros
proc spread {names latencies} {
  set values {}
  foreach name $names {
    if {[dict exists $latencies $name]} {
      lappend values [dict get $latencies $name]
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  set total [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}]]
}
lassign [spread $registers $latencies] register_max register_min register_mean
lassign [spread $macros $latencies] macro_max macro_min macro_mean
lassign [spread [concat $registers $macros] $latencies] insertion_max insertion_min insertion_mean

# Judge
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $clocked_macros [$inst getName]]} {
    lappend faults "macro [$inst getName] has no clock pin below the OR"
  }
}
if {[llength $registers] == 0} {
  lappend faults "no register below the OR"
}
if {[llength $others] > 0} {
  lappend faults "[llength $others] loads of the core clock are neither register, macro, gate nor buffer: [lrange $others 0 4]"
}
if {[llength $unclocked] > 0} {
  lappend faults "[llength $unclocked] sinks are not clocked by $clock alone: [lrange $unclocked 0 4]"
}
set skew [expr {$register_max eq "" ? "" : $register_max - $register_min}]
set macro_lead [expr {$macro_mean eq "" || $register_mean eq "" ? "" : $register_mean - $macro_mean}]
if {$register_max ne ""} {
  if {$skew > $skew_limit} {
    lappend faults [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
  }
  if {$insertion_max > $insertion_limit} {
    lappend faults [format "insertion delay %.1f ps over %.0f ps" $insertion_max $insertion_limit]
  }
}
set verdict [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}]

# Write the report
set out [open $report_file w]
puts $out "Core clock skew and insertion delay"
puts $out ""
puts $out [format "%-12s %s" mode $mode]
puts $out [format "%-12s %s" clock "$clock, at $branch/CLK [format %.1f $gate_arrival] ps after the edge at the pin"]
puts $out [format "%-12s %s" corner $corner_name]
puts $out [format "%-12s %s" database $database]
puts $out [format "%-12s %s" parasitics $parasitics]
puts $out [format "%-12s %d registers, %d macro clock pins, %d unit clock gates" sinks [llength $registers] [llength $macros] [llength $gates]]
if {[llength $held] > 0} {
  puts $out [format "%-12s %s" note "case analysis on test_mode and scan_en lifted, [llength $held] gate enables were held at 1"]
}
if {$register_max ne ""} {
  puts $out ""
  puts $out [format "%-34s %9s %9s" "Late arrival (ps)" measured limit]
  puts $out [format "%-34s %9.1f %9.0f" "insertion delay, max" $insertion_max $insertion_limit]
  puts $out [format "%-34s %9.1f" "insertion delay, min" $insertion_min]
  puts $out [format "%-34s %9.1f" "insertion delay, mean" $insertion_mean]
  puts $out [format "%-34s %9.1f %9.0f" "register skew" $skew $skew_limit]
  puts $out [format "%-34s %9.1f" "register mean" $register_mean]
  if {$macro_lead ne ""} {
    puts $out [format "%-34s %9.1f" "macro lead over register mean" $macro_lead]
    puts $out [format "%-34s %9.1f" "macro lead, least" [expr {$register_mean - $macro_max}]]
    puts $out [format "%-34s %9.1f" "macro lead, most" [expr {$register_mean - $macro_min}]]
  }
  set ranked [lsort -real -stride 2 -index 1 -decreasing $latencies]
  set ranked_registers {}
  foreach {name latency} $ranked {
    if {$name in $macros} continue
    lappend ranked_registers $name $latency
  }
  puts $out ""
  puts $out "Latest registers (ps)"
  foreach {name latency} [lrange $ranked_registers 0 19] {
    puts $out [format "  %9.1f  %s" $latency $name]
  }
  puts $out "Earliest registers (ps)"
  foreach {name latency} [lrange $ranked_registers end-19 end] {
    puts $out [format "  %9.1f  %s" $latency $name]
  }
  puts $out "Macros (ps)"
  foreach {name latency} $ranked {
    if {$name ni $macros} continue
    puts $out [format "  %9.1f  %s" $latency $name]
  }
}
puts $out ""
foreach fault $faults {
  puts $out "fault: $fault"
}
set figures [lmap value [list $insertion_max $insertion_min $insertion_mean $skew $macro_lead] {
  expr {$value eq "" ? "none" : [format %.1f $value]}
}]
set summary [format "RESULT %s %s %s registers %d macros %d insertion_max %s insertion_min %s insertion_mean %s skew %s macro_lead %s %s" \
  $mode $clock $corner_name [llength $registers] [llength $macros] {*}$figures $verdict]
puts $out $summary
close $out

puts "skew_insertion: report in $report_file"
foreach fault $faults {
  puts "skew_insertion: fault: $fault"
}
puts "skew_insertion: $summary"
if {$verdict ne "PASS"} {
  exit 1
}
