# Core clock distribution

# Locations of a group of sinks, as a list of x and a list of y
proc core_tree_points {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [core_tree_point $sink] x y
    lappend xs $x
    lappend ys $y
  }
  return [list $xs $ys]
}

# Split sink pins into equal halves at the median of the longer side
proc core_tree_halves {sinks} {
  set keyed {}
  lassign [core_tree_points $sinks] xs ys
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$span_x >= $span_y ? $x : $y}] $sink]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  if {$::core_tree_weighted && [llength $sorted] > 1} {
    set total 0
    foreach sink $sorted {
      incr total [core_tree_weight $sink]
    }
    set sum 0
    set half 0
    foreach sink $sorted {
      incr sum [core_tree_weight $sink]
      incr half
      if {2 * $sum >= $total} {
        break
      }
    }
    set half [expr {min(max($half, 1), [llength $sorted] - 1)}]
  }
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

# Count the registers that a sink stands for
# A unit gate clone counts its registers, so that a leaf of clones spans no
# more of the die than a leaf of registers.
proc core_tree_weight {sink} {
  set gated [[$sink getInst] findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    return 1
  }
  return [expr {max(1, [llength [[$gated getNet] getITerms]] - 1)}]
}

# Read the location of a sink pin or of a tree buffer's input
proc core_tree_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Move a point out of any macro it falls on
# A buffer on a macro would be legalized to the nearest row, up to half a
# macro away, so it goes just outside the nearest macro edge instead.
proc core_tree_clear {x y} {
  foreach box $::core_tree_macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - $::core_tree_gap}] $y] [list [expr {$x1 + $::core_tree_gap}] $y] \
        [list $x [expr {$y0 - $::core_tree_gap}]] [list $x [expr {$y1 + $::core_tree_gap}]]]
      set best {}
      set best_distance 1e18
      foreach move $moves {
        lassign $move mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$distance < $best_distance} {
          set best $move
          set best_distance $distance
        }
      }
      return $best
    }
  }
  return [list $x $y]
}

# Split sinks into unit gate clones and registers
proc core_tree_partition {sinks} {
  set gates {}
  set registers {}
  foreach sink $sinks {
    if {[[$sink getInst] findITerm GCLK] ne "NULL"} {
      lappend gates $sink
    } else {
      lappend registers $sink
    }
  }
  return [list $gates $registers]
}

# Put a leaf's registers behind a buffer of their own
# A register on a leaf would be clocked a gate delay ahead of the registers
# behind the leaf's unit gate clones, so the registers take a buffer whose
# delay stands in for the gate's. The leaf then drives the clones and that
# buffer.
proc core_tree_registers {sinks level} {
  set cell $::core_tree_register_cell
  if {$cell eq ""} {
    return $sinks
  }
  lassign [core_tree_partition $sinks] gates registers
  if {[llength $registers] == 0} {
    return $gates
  }
  return [concat $gates [list [core_tree_driver $registers $level $cell]]]
}

# Place a buffer at the middle of its loads and connect them
proc core_tree_driver {loads level {cell ""}} {
  set block [ord::get_db_block]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [core_tree_point $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [core_tree_clear [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]] x y
  if {$cell eq ""} {
    set cell [lindex $::core_tree_cells [expr {min($level, [llength $::core_tree_cells] - 1)}]]
  }
  set index [incr ::core_tree_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] core_tree_${level}_$index]
  set net [odb::dbNet_create $block core_tree_${level}_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$level < $::core_tree_wide_levels} {
    lappend ::core_tree_wide_nets [$net getName]
  }
  return [$buffer findITerm A]
}

# Build one level of the tree
# The sinks are cut into as many equal groups as the level's fanout, each
# group gets its subtree, and a buffer at the middle of the subtrees' inputs
# drives them. The last level's buffers drive the sinks themselves. Each call
# returns the inputs that its parent drives.
proc core_tree_build {sinks level} {
  set fanouts $::core_tree_fanouts
  if {$level < [llength $fanouts]} {
    set groups [list $sinks]
    while {[llength $groups] < [lindex $fanouts $level]} {
      set next {}
      foreach group $groups {
        lappend next {*}[core_tree_halves $group]
      }
      set groups $next
    }
    set loads {}
    foreach group $groups {
      if {[llength $group] > 0} {
        lappend loads {*}[core_tree_build $group [expr {$level + 1}]]
      }
    }
    return [list [core_tree_driver $loads $level]]
  }

  # Give the clones a leaf of their own
  # Behind a leaf shared with about 20 registers a clone took 99 to 125 ps at
  # SS, and 38 ps behind a short leaf of clones alone (R23).
  if {$::core_tree_split_leaves} {
    lassign [core_tree_partition $sinks] gates registers
    if {[llength $gates] > 0 && [llength $registers] > 0} {
      return [list [core_tree_driver $gates $level] [core_tree_driver $registers $level]]
    }
  }
  # Cut a leaf that spans more than the cap into leaves of their own
  # Equal groups span a few um where registers crowd and up to 80 um at the
  # die's edges, where the leaf net then arrived 50 ps late (R26).
  if {$::core_tree_leaf_span > 0 && [llength $sinks] > 1 && [core_tree_span $sinks] > $::core_tree_leaf_span} {
    set inputs {}
    foreach half [core_tree_halves $sinks] {
      lappend inputs {*}[core_tree_build $half $level]
    }
    return $inputs
  }
  return [list [core_tree_driver [core_tree_registers $sinks $level] $level]]
}

# Half-perimeter of a group of sinks, in database units
proc core_tree_span {sinks} {
  lassign [core_tree_points $sinks] xs ys
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Collect the core clock's sinks
# Registers and unit gate clones alike; the macros were taken off before.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_net [$block findNet core_clock_tree]
set sinks {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# Keep the macro outlines
set ::core_tree_gap [expr {round(1.0 * $dbu)}]
set ::core_tree_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::core_tree_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Build the trees below the trunk
# Each level cuts its sinks into equal groups, so every sink passes the same
# number of buffers and every leaf drives about the same load. The unit gate
# clones have a tree of their own with fewer levels, because each clone adds
# its own delay ahead of its registers.
set ::core_tree_cells $::env(CLOCK_TREE_CELLS)
set ::core_tree_wide_levels $::env(CLOCK_TREE_WIDE_LEVELS)
set ::core_tree_register_cell [expr {[info exists ::env(CLOCK_TREE_REGISTER_CELL)] ? $::env(CLOCK_TREE_REGISTER_CELL) : ""}]
set ::core_tree_leaf_span [expr {[info exists ::env(CLOCK_TREE_LEAF_SPAN)] ? round($::env(CLOCK_TREE_LEAF_SPAN) * $dbu) : 0}]
set ::core_tree_weighted [expr {[info exists ::env(CLOCK_TREE_WEIGHTED)] ? $::env(CLOCK_TREE_WEIGHTED) : 0}]
set ::core_tree_split_leaves [expr {[info exists ::env(CLOCK_TREE_SPLIT_LEAVES)] ? $::env(CLOCK_TREE_SPLIT_LEAVES) : 0}]
set ::core_tree_count 0
set ::core_tree_wide_nets {}
lassign [core_tree_partition $sinks] gate_sinks register_sinks
set gate_fanouts [expr {[info exists ::env(CLOCK_TREE_GATE_FANOUTS)] ? $::env(CLOCK_TREE_GATE_FANOUTS) : ""}]
if {$gate_fanouts eq ""} {
  set trees [list $sinks $::env(CLOCK_TREE_FANOUTS)]
} else {
  set trees [list $register_sinks $::env(CLOCK_TREE_FANOUTS) $gate_sinks $gate_fanouts]
}
foreach {tree_sinks fanouts} $trees {
  set top_groups [list $tree_sinks]
  while {[llength $top_groups] < [lindex $fanouts 0]} {
    set next {}
    foreach group $top_groups {
      lappend next {*}[core_tree_halves $group]
    }
    set top_groups $next
  }
  set ::core_tree_fanouts [lrange $fanouts 1 end]
  foreach group $top_groups {
    foreach input [core_tree_build $group 0] {
      $input connect $core_net
    }
  }
  puts [format "clock: %d sinks in a tree of fanouts %s, about %.1f a leaf" [llength $tree_sinks] $fanouts \
    [expr {[llength $tree_sinks] / double([tcl::mathop::* {*}$fanouts])}]]
}
# Upsize the buffers that drive long nets
# With CLOCK_TREE_UPSIZE_CELL set, each tree buffer from level
# CLOCK_TREE_UPSIZE_LEVEL down whose net spans more than
# CLOCK_TREE_UPSIZE_SPAN um (half-perimeter of its pins) takes that cell.
# Equal groups span a few um where registers crowd and 40 to 180 um where
# they are sparse: on R31's global route the latest register's branch drove
# 106.5, 42.4 and 68.3 um from its third level down with BUFx12f buffers
# (60.3, 43.2 and 43.7 ps), the earliest's 19.4, 6.8 and 11.2 um.
if {[info exists ::env(CLOCK_TREE_UPSIZE_CELL)] && $::env(CLOCK_TREE_UPSIZE_CELL) ne ""} {
  set upsize_master [[ord::get_db] findMaster $::env(CLOCK_TREE_UPSIZE_CELL)]
  set upsize_span [expr {$::env(CLOCK_TREE_UPSIZE_SPAN) * $dbu}]
  set upsized 0
  foreach inst [$block getInsts] {
    if {![regexp {^core_tree_([0-9]+)_} [$inst getName] -> level] || $level < $::env(CLOCK_TREE_UPSIZE_LEVEL)} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [core_tree_point $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $upsize_span && [[$inst getMaster] getName] ne $::env(CLOCK_TREE_UPSIZE_CELL)} {
      $inst swapMaster $upsize_master
      incr upsized
    }
  }
  puts "clock: $upsized tree buffers upsized to $::env(CLOCK_TREE_UPSIZE_CELL) for nets over $::env(CLOCK_TREE_UPSIZE_SPAN) um"
}
foreach net $::core_tree_wide_nets {
  assign_ndr -ndr clock_trunk -net $net
}
global_connect
puts "clock: $::core_tree_count tree buffers below core_clock_tree"
