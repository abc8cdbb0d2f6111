# Clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the ungated tree buffers
# Walk down from the net below the trunk through the builder's buffers, and
# stop at clock gates and registers, so that no macro is tapped behind a unit
# gate.
proc clock_tree_buffers {root_net} {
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
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend found $inst
      lappend pending $output
    }
  }
  return $found
}

# Time with the built tree
# The constraints take the tree's mean arrival for the port budgets only once
# they know that the tree is built.
set ::clock_tree_built 1
source $::env(TEAM_SDC_FILE)
estimate_parasitics -placement

# Latest arrival of a clock at a pin, at the slow corner
proc clock_pin_arrival {pin clock} {
  set vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0]
  set found ""
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key key_clock corner edge
    if {$key_clock eq $clock && $corner eq "slow" && $edge eq "rise"} {
      set found $time
    }
  }
  if {$found eq ""} {
    utl::error FLW 984 "no rising arrival of $clock at $pin"
  }
  return $found
}

# Collect the register clock pins below a clock net
# The walk passes buffers and unit gates. The core's registers are sampled,
# since reading every one of 21,000 arrivals took minutes a round.
proc clock_register_pins {root_net every} {
  set found {}
  set seen 0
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
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
        if {$seen % $every == 0} {
          lappend found "[$inst getName]/CLK"
        }
        incr seen
      }
    }
  }
  return $found
}

proc clock_mean_arrival {pins clock} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_pin_arrival $pin $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Put a chain of buffers ahead of one input pin
# COUNT buffers of CELL go in ahead of PIN of INST, each on the net that
# feeds the pin, so the last one inserted stands nearest the pin. The first
# stands OFFSET um west of the cell and each next one STEP um further west;
# the detailed placement at the end of this stage legalizes them. The
# buffers and their nets are named after NAME.
proc clock_delay_chain {inst pin cell count offset step name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [[$inst findITerm $pin] getNet]
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] \
      -load_pins [list [get_pins [$inst getName]/$pin]] \
      -location [list [expr {$x / double($dbu) - $offset - $step * $i}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name $name]
    [$block findInst [get_full_name $buffer]] setPlacementStatus PLACED
  }
}

# Balance the leaves of the core tree
# The hook builds the tree by levels, not by arrivals: on R30's routed tree
# the latest branch's levels drove 27 to 38 fF each over up to 196 um and the
# earliest's 1 to 29 fF, so its leaves spread by about 180 ps at SS
# (runs/r30_full_pass.rst), and R26's by about 150. With
# CLOCK_LEAF_BALANCE_CELL set, each leaf buffer of the core tree whose
# registers arrive earlier than the CLOCK_LEAF_BALANCE_PERCENTILE of the
# leaves gets a chain of buffers of that cell ahead of its input, one for each
# CLOCK_LEAF_BALANCE_STEP ps that it is early, at most CLOCK_LEAF_BALANCE_MAX;
# a second round, measured again, fills what the first left. The latest
# leaves keep their arrival, so the insertion delay does not grow.
proc clock_leaf_means {leaves} {
  set means {}
  foreach leaf $leaves {
    set pins [clock_register_pins [[$leaf findITerm Y] getNet] 1]
    set count [llength $pins]
    if {$count == 0} {
      lappend means ""
      continue
    }
    set sample {}
    foreach i {0 1 2 3} {
      lappend sample [lindex $pins [expr {($i * $count) / 4}]]
    }
    lappend means [clock_mean_arrival [lsort -unique $sample] clk_line_hi]
  }
  return $means
}
proc clock_leaf_spread {label means} {
  set known [lsort -real [lsearch -all -inline -not -exact $means ""]]
  set n [llength $known]
  puts [format "clock: leaves %s: %d, arrival at SS min %.1f, 10%% %.1f, median %.1f, 90%% %.1f, max %.1f ps" \
    $label $n [expr {1e12 * [lindex $known 0]}] [expr {1e12 * [lindex $known [expr {$n / 10}]]}] \
    [expr {1e12 * [lindex $known [expr {$n / 2}]]}] [expr {1e12 * [lindex $known [expr {(9 * $n) / 10}]]}] \
    [expr {1e12 * [lindex $known end]}]]
  return $known
}
if {[info exists ::env(CLOCK_LEAF_BALANCE_CELL)] && $::env(CLOCK_LEAF_BALANCE_CELL) ne ""} {
  set leaf_level [expr {[llength $::env(CLOCK_TREE_FANOUTS)] - 1}]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match "core_tree_${leaf_level}_*" [$inst getName]]} {
      lappend leaves $inst
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 980 "no leaf buffer core_tree_${leaf_level}_* found to balance"
  }
  sta::worst_slack_cmd max
  set means [clock_leaf_means $leaves]
  set known [clock_leaf_spread before $means]
  set leaf_target [lindex $known [expr {min([llength $known] - 1, \
    int([llength $known] * $::env(CLOCK_LEAF_BALANCE_PERCENTILE) / 100.0))}]]
  set leaf_step [expr {$::env(CLOCK_LEAF_BALANCE_STEP) * 1e-12}]
  set leaf_most $::env(CLOCK_LEAF_BALANCE_MAX)
  set leaf_chains [dict create]
  set leaf_buffers 0
  foreach round {first second} {
    set balanced 0
    foreach leaf $leaves mean $means {
      if {$mean eq ""} {
        continue
      }
      set have [expr {[dict exists $leaf_chains [$leaf getName]] ? [dict get $leaf_chains [$leaf getName]] : 0}]
      set count [expr {min($leaf_most - $have, int(floor(($leaf_target - $mean) / $leaf_step + 0.5)))}]
      if {$count <= 0} {
        continue
      }
      clock_delay_chain $leaf A $::env(CLOCK_LEAF_BALANCE_CELL) $count [expr {1.0 + $have}] 1 clock_leaf_delay
      incr leaf_buffers $count
      dict set leaf_chains [$leaf getName] [expr {$have + $count}]
      incr balanced
    }
    foreach net [$block getNets] {
      if {[string match clock_leaf_delay* [$net getName]]} {
        $net setSigType CLOCK
      }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means [clock_leaf_means $leaves]
    clock_leaf_spread "after the $round round ($balanced leaves delayed)" $means
  }
  puts [format "clock: %d balance buffers on %d leaves, target %.1f ps at SS" $leaf_buffers \
    [dict size $leaf_chains] [expr {1e12 * $leaf_target}]]
}

# Sample the core registers' arrival
# Every arrival here is the late one at SS, for the registers and the macros
# alike.
set root_net [[[$block findInst [lindex $::clock_trunk_buffers end]] findITerm Y] getNet]
set core_sample [clock_register_pins $root_net 25]
sta::worst_slack_cmd max
set core_mean [clock_mean_arrival $core_sample clk_line_hi]
puts [format "clock: %d core registers sampled, mean arrival %.1f ps at SS" [llength $core_sample] \
  [expr {$core_mean * 1e12}]]

# Hang each macro ahead of the registers
# Each macro gets a clock buffer of its own beside its clock pins, fed from the
# tree net within reach whose arrival is nearest the registers' mean latency
# less the lead, so that the macro is clocked about that much ahead of the
# registers that feed it (design review R13). A macro pin hung straight on a
# leaf net arrived up to 80 ps after the net's buffers, since the pin lies up
# to 60 um away and loads the whole net, and slowed that net's registers too.
set lead [expr {$::env(CLOCK_MACRO_LEAD) * 1e-12}]
set reach [expr {$::env(CLOCK_MACRO_REACH) * $dbu}]
set candidates {}
foreach leaf [clock_tree_buffers $root_net] {
  set input [$leaf findITerm A]
  lappend candidates [list $leaf [$input getNet] \
    [clock_pin_arrival [$leaf getName]/A clk_line_hi]]
}
puts "clock: [llength $candidates] tree buffers below [$root_net getName]"
if {[llength $candidates] == 0} {
  utl::error FLW 981 "no tree buffer found for the macro clock pins"
}
set target [expr {$core_mean - $lead}]
proc clock_macro_tap {box candidates reach wanted} {
  set best ""
  set best_error 1e30
  foreach candidate $candidates {
    lassign $candidate leaf net arrival
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$leaf_box xMin] - [$box xMin]) + abs([$leaf_box yMin] - [$box yMin])}]
    if {$distance > $reach} {
      continue
    }
    set error [expr {abs($arrival - $wanted)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

# Give each macro its own clock buffer
# The buffer stands just west of the macro's first clock pin, where the pins
# of every macro face, and the detailed placement after repair legalizes it.
set macro_master [[ord::get_db] findMaster $::env(CLOCK_MACRO_CELL)]
set macro_buffers {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {![dict exists $macro_buffers $inst_name]} {
    set index [dict size $macro_buffers]
    set buffer [odb::dbInst_create $block $macro_master clock_macro_$index]
    set net [odb::dbNet_create $block clock_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set pin_box [$iterm getBBox]
    $buffer setLocation [expr {[$pin_box xMin] - 3 * $dbu}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    dict set macro_buffers $inst_name [list $buffer $net $pin_name]
  }
  $iterm connect [lindex [dict get $macro_buffers $inst_name] 1]
}

# Feed the macro buffers of each tap net through one buffer of their own
# With CLOCK_MACRO_TAP_CELL set, the macro buffers that share a tree net hang
# on one buffer of that cell beside the net's driver, so that the tree net
# takes one pin in place of their wires. On R31's global route four macro
# buffers loaded the second-level net of the latest register's branch (183.6
# um and 35.1 fF, where the earliest branch's took 45.8 um and 11.5 fF).
# Each pass takes the last pass's tap buffers away first.
proc clock_macro_isolate {block macro_buffers} {
  if {![info exists ::env(CLOCK_MACRO_TAP_CELL)] || $::env(CLOCK_MACRO_TAP_CELL) eq ""} {
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match clock_macro_tap_* [$inst getName]]} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
  set groups [dict create]
  dict for {inst_name entry} $macro_buffers {
    set buffer [lindex $entry 0]
    dict lappend groups [[[$buffer findITerm A] getNet] getName] $buffer
  }
  set master [[ord::get_db] findMaster $::env(CLOCK_MACRO_TAP_CELL)]
  set index 0
  dict for {net_name buffers} $groups {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 979 "no driver on the macro tap net $net_name"
    }
    lassign [$driver getLocation] x y
    set tap [odb::dbInst_create $block $master clock_macro_tap_$index]
    set tap_net [odb::dbNet_create $block clock_macro_tap_$index]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    foreach buffer $buffers {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $tap_net
    }
    $tap setLocation [expr {$x + $dbu}] $y
    $tap setPlacementStatus PLACED
    incr index
  }
  puts "clock: $index buffers feed the macro buffers of their tap nets"
}

# Tap, then correct once for the buffer and its wire
# A second choice asks for a tree net earlier by what the first choice lost
# between the tree net and the macro pin.
set penalties {}
foreach pass {first correction} {
  dict for {inst_name entry} $macro_buffers {
    lassign $entry buffer net pin_name
    set wanted [expr {$target - $::env(CLOCK_MACRO_BUFFER_DELAY) * 1e-12}]
    if {$pass eq "correction"} {
      set wanted [expr {$target - [dict get $penalties $inst_name]}]
    }
    set best [clock_macro_tap [$buffer getBBox] $candidates $reach $wanted]
    if {$best eq ""} {
      utl::error FLW 985 "no tree buffer within reach of $inst_name"
    }
    lassign $best leaf tap arrival
    [$buffer findITerm A] connect $tap
    dict set chosen $inst_name $arrival
  }
  clock_macro_isolate $block $macro_buffers
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {inst_name entry} $macro_buffers {
    lassign $entry buffer net pin_name
    set actual [clock_pin_arrival $inst_name/$pin_name clk_line_hi]
    dict set penalties $inst_name [expr {$actual - [dict get $chosen $inst_name]}]
    puts [format "clock: %s pass, %s/%s from %s, %.1f ps at SS against a target of %.1f" $pass $inst_name \
      $pin_name [[[$buffer findITerm A] getNet] getName] [expr {$actual * 1e12}] [expr {$target * 1e12}]]
  }
}

# Report the port registers against the mean arrival
# signoff's clocks check keeps every register on a port path within 5% of the
# period of the registers' mean arrival, since the port budgets count from that
# mean; the tree's weighted groups and leaf span cap are set for it.
proc clock_port_registers {} {
  set found [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    if {![string match scan_* $name] && ![string match apb_* $name] && $name ne "test_mode"} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    set name [get_name $port]
    if {![string match scan_* $name] && ![string match apb_* $name]} {
      lappend outputs $port
    }
  }
  # A path's other end is a register pin, or a port where a path runs through
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} {
      dict set found [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 100] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} {
      dict set found [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  return [dict keys $found]
}

set port_pins {}
foreach pin [clock_register_pins $root_net 1] {
  set port_pins_all([file dirname $pin]) $pin
}
foreach name [clock_port_registers] {
  if {[info exists port_pins_all($name)]} {
    lappend port_pins $port_pins_all($name)
  }
}
array unset port_pins_all
sta::worst_slack_cmd max
set port_late {}
foreach pin $port_pins {
  lappend port_late [expr {[clock_pin_arrival $pin clk_line_hi] - $core_mean}]
}
set port_over 0
foreach late $port_late {
  if {abs($late) > 0.05 * [get_property [get_clocks clk_line_hi] period] * 1e-12} {
    incr port_over
  }
}
puts [format "clock: %d port registers below the tree, from %.1f to %.1f ps from the mean at SS, %d over 5%% of the period" \
  [llength $port_pins] [expr {[tcl::mathfunc::min {*}$port_late] * 1e12}] \
  [expr {[tcl::mathfunc::max {*}$port_late] * 1e12}] $port_over]

# Balance the APB registers against the core under scan_clk
# In the shift mode scan_clk clocks the core and the APB registers alike, and
# the captures between the two are timed. The APB tree is far shallower than
# the core's trunk and tree, so a chain of buffers at the APB clock mux brings
# its mean arrival to the core's. Functional APB timing counts from the APB
# tree's own mean arrival, and the crossings are bounded without latency, so
# the chain costs no functional budget.
set apb_or [$block findInst u_clock_switch.u_apb_or.two_inputs.u_cell]
set apb_net [[$apb_or findITerm Y] getNet]
lassign [$apb_or getLocation] apb_x apb_y

set chain_cell $::env(CLOCK_BALANCE_CELL)
set chain 0
for {set round 0} {$round < 3} {incr round} {
  sta::worst_slack_cmd max
  set apb_pins [clock_register_pins [[$apb_or findITerm Y] getNet] 1]
  set scan_core [clock_mean_arrival $core_sample scan_clk]
  set scan_apb [clock_mean_arrival $apb_pins scan_clk]
  set gap [expr {$scan_core - $scan_apb}]
  puts [format "clock: scan_clk mean arrival %.1f ps at the core, %.1f at %d APB registers, %d chain buffers" \
    [expr {$scan_core * 1e12}] [expr {$scan_apb * 1e12}] [llength $apb_pins] $chain]
  if {$round == 0} {
    set step $::env(CLOCK_BALANCE_STEP)
    set first_apb $scan_apb
  } else {
    set step [expr {($scan_apb - $first_apb) / $chain * 1e12}]
  }
  set count [expr {int(floor($gap * 1e12 / $step))}]
  if {$count <= 0} {
    break
  }
  for {set i 0} {$i < $count} {incr i} {
    set location [list [expr {$apb_x / double($dbu)}] [expr {$apb_y / double($dbu) + 1.0 + 0.27 * ($chain % 20)}]]
    set buffer [insert_buffer -buffer_cell $chain_cell -net [$apb_net getName] -location $location \
      -buffer_name clock_apb_delay -net_name clock_apb_delay]
    [$block findInst [get_full_name $buffer]] setPlacementStatus PLACED
    incr chain
  }
  estimate_parasitics -placement
}
puts "clock: $chain buffers balance the APB registers"

# Pad the low branch's running-status path for hold
# In func100 enable_lo leaves the low branch's root and the synchronizer takes
# it from the core tree at the same edge, so the path needs about the tree's
# delay at FF. These constraints time it only as a crossing, as in func400, so
# no hold repair sees it (design review R51). The cells keep their place and
# size through the later repairs.
set pad_sink [$block findInst {u_clock_switch.u_running_sync_lo.stage\[0\]$_DFF_PN0_}]
if {$pad_sink eq "NULL"} {
  utl::error FLW 986 "the low branch's running-status synchronizer was not found"
}
lassign [$pad_sink getLocation] pad_x pad_y
for {set i 0} {$i < $::env(CLOCK_RUNNING_PAD_COUNT)} {incr i} {
  set pad_net [[$pad_sink findITerm D] getNet]
  set location [list [expr {$pad_x / double($dbu) - 1.0 - $i}] [expr {$pad_y / double($dbu)}]]
  set pad [insert_buffer -buffer_cell $::env(CLOCK_RUNNING_PAD_CELL) -net [$pad_net getName] \
    -load_pins [list [get_pins "[$pad_sink getName]/D"]] -location $location \
    -buffer_name clock_running_pad -net_name clock_running_pad]
  [$block findInst [get_full_name $pad]] setPlacementStatus PLACED
  set_dont_touch $pad
}
puts "clock: $::env(CLOCK_RUNNING_PAD_COUNT) $::env(CLOCK_RUNNING_PAD_CELL) ahead of the low branch's running-status synchronizer"

# Take the budgets from the finished tree
source $::env(TEAM_SDC_FILE)
estimate_parasitics -placement

# Buffer the cloned gates' enables
# Each unit gate's enable now drives every clone of it, up to 32 gates across
# the unit, and the placement's repair never saw those nets (R10: 1 ns of wire
# on one enable).
repair_design -verbose
estimate_parasitics -placement

# Repair setup on the worst paths, then hold
# Setup repair covers the share of failing endpoints that the settings give,
# and can be left out while the RTL misses its clock by hundreds of
# picoseconds. Hold repair stops at a
# share of new buffers, so that a poor tree shows as misses rather than as
# tens of thousands of delay cells, and it may not take setup slack, so that a
# hold miss on a path that also misses setup stays in sight.
if {$::env(CTS_SETUP_REPAIR)} {
  repair_timing -setup -repair_tns $::env(CTS_SETUP_TNS_PERCENT) -setup_margin 0 -verbose
}
# Delay the clocks of gates whose enables still miss setup
# With CLOCK_GATE_DELAY_CELL set, each unit gate clone whose enable misses
# setup after the repair gets buffers ahead of its clock pin, one for each
# CLOCK_GATE_DELAY_STEP ps of the miss, up to CLOCK_GATE_DELAY_MAX and no more
# than its registers' own setup slack leaves room for. The egress FIFO's
# clones take m_axis_tready in their enables and were clocked 100 ps before
# the registers' mean on R26's placement with the tree settings of R27.
if {[info exists ::env(CLOCK_GATE_DELAY_CELL)] && $::env(CLOCK_GATE_DELAY_CELL) ne ""} {
  set delay_step [expr {$::env(CLOCK_GATE_DELAY_STEP)}]
  set delay_most $::env(CLOCK_GATE_DELAY_MAX)
  set delayed_gates 0
  set delay_buffers 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clock_switch.* [$inst getName]]} {
      lappend gates $inst
    }
  }
  foreach inst $gates {
    set name [$inst getName]
    set ena_slack [get_property [get_pins $name/ENA] slack_max]
    if {$ena_slack eq "" || $ena_slack >= 0} {
      continue
    }
    # Room left by the paths that the gate's registers start
    set room 1e30
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$output getMTerm] getName]"] slack_max]
          if {$slack ne "" && $slack < $room} {
            set room $slack
          }
        }
      }
    }
    set count [expr {min($delay_most, int(ceil(-$ena_slack / $delay_step)), int(floor(($room - $delay_step) / $delay_step)))}]
    if {$count <= 0} {
      continue
    }
    clock_delay_chain $inst CLK $::env(CLOCK_GATE_DELAY_CELL) $count 1.0 0 clock_gate_delay
    incr delay_buffers $count
    incr delayed_gates
  }
  foreach net [$block getNets] {
    if {[string match clock_gate_delay* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  estimate_parasitics -placement
  puts "clock: $delay_buffers buffers delay the clocks of $delayed_gates gates whose enables missed setup"
  report_worst_slack -max
}
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 982 "hold repair stopped early: $message"
}
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
