# Unit clock gate clones

# Split a list of sink pins at the median of the longer side
# Each group ends with at most the given number of pins within the given
# half-perimeter, so one gate can drive the group directly as a leaf.
proc split_sinks {sinks limit span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $span_x + $span_y <= $span)} {
    return [list $sinks]
  }
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$span_x >= $span_y ? $x : $y}] $sink]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

# Clone each unit gate next to its registers
# A unit gate drives up to 630 registers spread over a bank column or a unit.
# Behind one gate they need a subtree of four or five levels, which the tree
# builder then balances by delaying every free branch. A clone for each group
# of registers drives them directly, like a leaf buffer, and takes the same
# clock and enable as the gate it copies. The tree builder is given only the
# core and APB clock nets, so no subtree is grown behind a gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(CLOCK_GATE_SINKS)
set span [expr {round($::env(CLOCK_GATE_SPAN) * $dbu)}]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clock_switch.* [$inst getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_sinks $sinks $limit $span]

  # Keep the gate for the first group and clone it for the rest
  # Every copy is the stronger gate cell, since it drives its registers
  # without a buffer.
  $gate swapMaster $gate_master
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set clone $gate
      set net $output
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        $sink disconnect
        $sink connect $net
      }
      incr clones
    }

    # Place the gate at the middle of its group
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [$sink getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr index
  }
  puts "clock: [$gate getName] split into [llength $groups] gates of at most $limit registers"
}
puts "clock: $clones unit gate clones added"

# Buffer the enables that the clones fan out
# Every clone takes its gate's ENA and SE nets, so those nets gain a pin a
# clone across the whole unit; R20's scan enable to 62 staging-in clones had
# 0.61 ns of slew when routed. Each net gets a buffer tree built like the
# clones: groups of gate pins, then groups of those buffers within twice the
# span, and so on up to the net's driver. The first groups may span more than
# the clones' groups (CLOCK_GATE_ENABLE_SPAN), which takes levels off the path.
set enable_cell $::env(CLOCK_GATE_ENABLE_CELL)
set enable_span $span
if {[info exists ::env(CLOCK_GATE_ENABLE_SPAN)] && $::env(CLOCK_GATE_ENABLE_SPAN) ne "" && $::env(CLOCK_GATE_ENABLE_SPAN) > 0} {
  set enable_span [expr {round($::env(CLOCK_GATE_ENABLE_SPAN) * $dbu)}]
}
set fanned_nets [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master || [string match u_clock_switch.* [$inst getName]]} {
    continue
  }
  foreach pin {ENA SE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict lappend fanned_nets [$net getName] [$inst findITerm $pin]
    }
  }
}
# Place a tree's top buffer at the net's driver (CLOCK_GATE_ENABLE_AT_DRIVER),
# since from the centroid of the clones the path to the clones nearest the
# driver ran there and back: on R26's placement with the tree settings of R27,
# an egress FIFO enable went 100 um north to its top buffer and back, and its
# gate missed setup by 46.5 ps after the tree's repair.
proc enable_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        return [list $x $y]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        return [list $x $y]
      }
    }
  }
  return {}
}
set enable_at_driver [expr {[info exists ::env(CLOCK_GATE_ENABLE_AT_DRIVER)] && $::env(CLOCK_GATE_ENABLE_AT_DRIVER) eq "1"}]
set core_area [$block getCoreArea]
set enable_buffers 0
dict for {net_name loads} $fanned_nets {
  set level_span $enable_span
  while {[llength $loads] > 1} {
    set next {}
    set groups [split_sinks $loads $limit $level_span]
    set driver_location {}
    if {$enable_at_driver && [llength $groups] == 1} {
      set driver_location [enable_driver_location [$block findNet $net_name]]
    }
    foreach group $groups {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set sum_x 0
      set sum_y 0
      set load_pins {}
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set location [list [expr {double($sum_x) / [llength $group] / $dbu}] \
        [expr {double($sum_y) / [llength $group] / $dbu}]]
      if {[llength $driver_location] == 2} {
        # Keep the buffer inside the core, where legalization can seat it
        lassign $driver_location driver_x driver_y
        set driver_x [expr {max([$core_area xMin], min([$core_area xMax], $driver_x))}]
        set driver_y [expr {max([$core_area yMin], min([$core_area yMax], $driver_y))}]
        set location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]]
      }
      set buffer [insert_buffer -buffer_cell $enable_cell -net $net_name -load_pins $load_pins \
        -location $location -buffer_name clock_gate_enable -net_name clock_gate_enable]
      set buffer_inst [$block findInst [get_full_name $buffer]]
      $buffer_inst setPlacementStatus PLACED
      lappend next [$buffer_inst findITerm A]
      incr enable_buffers
    }
    if {[llength $next] == [llength $loads]} {
      break
    }
    set loads $next
    set level_span [expr {2 * $level_span}]
  }
}
puts "clock: $enable_buffers buffers on [dict size $fanned_nets] gate enable nets"
