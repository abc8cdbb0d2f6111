# Floorplan and scan check

set script_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]
set settings_file [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$project_dir/flow/config.mk"}]
if {![info exists ::env(FLOW_DB)]} {
  puts "check_floorplan: FLOW_DB must name a placed database"
  exit 1
}
set failures 0

proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check_floorplan: ok   $message"
}

# Tell whether signoff/pending lists a miss of this check
# Only the starting utilization takes a row: the outline is frozen, and the
# RTL revision after the freeze grew the synthesized cells.
proc pending_row {key} {
  global project_dir
  set path "$project_dir/signoff/pending"
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[lindex [split [string trim $line]] 0] eq $key} {
      return 1
    }
  }
  return 0
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the flow settings
# Only plain assignments are read, and the last one of a name wins.
array set setting {}
set file [open $settings_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $file
puts "check_floorplan: settings from $settings_file"

proc setting {name} {
  global setting
  if {![info exists setting($name)]} {
    fail "setting $name is missing"
    return ""
  }
  return $setting($name)
}

# Check the settings
if {[setting FLOORPLAN_UTILIZATION] != 0.48} {
  fail "starting utilization is [setting FLOORPLAN_UTILIZATION], not 0.48"
}
if {[setting FLOORPLAN_ASPECT_MAX] > 1.3} {
  fail "aspect limit [setting FLOORPLAN_ASPECT_MAX] exceeds 1.3"
}
if {[setting MIN_ROUTING_LAYER] != "M2" || [setting MAX_ROUTING_LAYER] != "M7"} {
  fail "signal layers are [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not M2 to M7"
}
if {[setting IO_PLACER_H] != "M4 M6" || [setting IO_PLACER_V] != "M5"} {
  fail "pin layers are [setting IO_PLACER_H] and [setting IO_PLACER_V], not M4 M6 and M5"
}
if {[setting BANK_CHANNEL] < 14} {
  fail "bank channel of [setting BANK_CHANNEL] um is under 14 um"
}
if {[setting MACRO_ROWS_HALO_X] <= 0 || [setting MACRO_ROWS_HALO_Y] <= 0} {
  fail "macros have no row keep-out"
}
if {[setting LANE_PERIOD_TRACKS] != 96 || [setting LANE_TRACKS] != 32} {
  fail "lane stripes are [setting LANE_TRACKS] tracks every [setting LANE_PERIOD_TRACKS], not 32 every 96"
}
if {$failures == 0} {
  pass "flow settings"
}

# Load the design
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: design from $::env(FLOW_DB)"

# Check the outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
if {$aspect > 1.3} {
  fail [format "die %.1f x %.1f um has an aspect of %.3f" $width $height $aspect]
} else {
  pass [format "die %.1f x %.1f um, aspect %.3f" $width $height $aspect]
}

# Compare the outline with the frozen one
# The die and core in the settings were fixed at RTL freeze, and the placed
# database must keep them to the database unit.
set frozen_die [setting DIE_AREA]
set frozen_core [setting CORE_AREA]
if {[llength $frozen_die] == 4 && [llength $frozen_core] == 4} {
  set dbu [$block getDbUnitsPerMicron]
  set placed_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set placed_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set die_ok 1
  set core_ok 1
  foreach placed $placed_die wanted $frozen_die {
    if {$placed != round($wanted * $dbu)} {
      set die_ok 0
    }
  }
  foreach placed $placed_core wanted $frozen_core {
    if {$placed != round($wanted * $dbu)} {
      set core_ok 0
    }
  }
  set placed_text [format "die %.3f x %.3f um, core from (%.3f, %.3f) to (%.3f, %.3f)" \
    [um [$die dx]] [um [$die dy]] [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  if {$die_ok && $core_ok} {
    pass "$placed_text, as frozen"
  } else {
    fail "$placed_text, where the frozen outline is die \{$frozen_die\} and core \{$frozen_core\}"
  }
} elseif {$frozen_die != "" && $frozen_core != ""} {
  fail "frozen outline settings DIE_AREA and CORE_AREA must hold four numbers each"
}

# Check the starting utilization
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set property [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
if {$property == "NULL"} {
  fail "the database does not record the synthesized cell area"
} else {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set start [expr {([$property getValue] + $macro_area) / $core_area}]
  if {abs($start - 0.48) > 0.005} {
    set message [format "starting utilization %.1f%% is not 48%%" [expr {100 * $start}]]
    if {[pending_row floorplan_utilization]} {
      puts "check_floorplan: open $message (signoff/pending, floorplan_utilization)"
    } else {
      fail $message
    }
  } else {
    pass [format "starting utilization %.1f%%" [expr {100 * $start}]]
  }
}

# Sort the macros
array set expected {fakeram7_256x256 8 fakeram7_256x32 4 fakeram_256x64 4 fakeregfile_128x64 1 fakeregfile_64x64 1}
array set found {}
foreach inst $macros {
  lappend found([[$inst getMaster] getName]) $inst
}
foreach master [array names expected] {
  if {![info exists found($master)] || [llength $found($master)] != $expected($master)} {
    fail "expected $expected($master) $master macros"
    set found($master) {}
  }
}

# Check macro legality
set grid [$tech getManufacturingGrid]
set legal 1
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
    set legal 0
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
    set legal 0
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
    set legal 0
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name is in [$inst getOrient], which turns its pins away from the west"
    set legal 0
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare [$other getName] $name] > 0 \
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
      set legal 0
    }
  }
}
if {$legal} {
  pass "[llength $macros] macros fixed, inside the core, on the grid, pins west, no overlap"
}

# Check the data array
# Low macros form the lower row in R0 and high macros the upper row in MX, so
# their pins meet on the center line.
set columns {}
foreach inst $found(fakeram7_256x256) {
  set low [regexp -nocase {low} [$inst getName]]
  set orient [$inst getOrient]
  if {($low && $orient != "R0") || (!$low && $orient != "MX")} {
    fail "data macro [$inst getName] is in $orient"
  }
  lappend columns [list [[$inst getBBox] xMin] $low $inst]
}
set center_lines {}
set channel_ok 1
foreach {lower upper} [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $columns]] {
  if {[lindex $lower 0] != [lindex $upper 0]} {
    fail "data macros [[lindex $lower 2] getName] and [[lindex $upper 2] getName] do not share a column"
    continue
  }
  set low_box [[lindex $lower 2] getBBox]
  set high_box [[lindex $upper 2] getBBox]
  if {[$high_box yMin] < [$low_box yMax] || [um [expr {[$high_box yMin] - [$low_box yMax]}]] > 2.16} {
    fail "column at [um [$low_box xMin]] um does not meet on a center line"
  }
  lappend center_lines [expr {([$high_box yMin] + [$low_box yMax]) / 2}]

  # Measure the west channel
  set west [$core xMin]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] <= [$low_box xMin] && [$box yMax] > [$low_box yMin] && [$box yMin] < [$high_box yMax]} {
      set west [expr {max($west, [$box xMax])}]
    }
  }
  set channel [um [expr {[$low_box xMin] - $west}]]
  if {$channel < 14} {
    fail [format "bank column at %.1f um has a west channel of %.1f um" [um [$low_box xMin]] $channel]
    set channel_ok 0
  }
}
if {[llength [lsort -unique $center_lines]] > 1} {
  fail "bank columns have different center lines"
}
if {$channel_ok} {
  pass "data macros in four columns of R0 and MX with west channels of 14 um or more"
}

# Check the link macros
set column_x [lsort -integer [lsort -unique [lmap item $columns {lindex $item 0}]]]
if {[llength $column_x] == 4 && [llength $center_lines] > 0} {
  set bank1_east [expr {[lindex $column_x 1] + [[[lindex $found(fakeram7_256x256) 0] getMaster] getWidth]}]
  set link_ok 1
  foreach inst $found(fakeram7_256x32) {
    set box [$inst getBBox]
    if {[$box xMin] < $bank1_east || [$box xMax] > [lindex $column_x 2]} {
      fail "link macro [$inst getName] is not between banks 1 and 2"
      set link_ok 0
    }
    set line [lindex $center_lines 0]
    if {abs([$box yMin] - $line) > 2160 && abs([$box yMax] - $line) > 2160} {
      fail "link macro [$inst getName] does not touch the center line"
      set link_ok 0
    }
  }
  if {$link_ok} {
    pass "link macros on the center line between banks 1 and 2"
  }
}

# Check the south row
set south_ok 1
foreach master {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  foreach inst $found($master) {
    if {[[$inst getBBox] yMin] != [$core yMin] || [$inst getOrient] != "R0"} {
      fail "macro [$inst getName] is not in R0 on the south edge of the core"
      set south_ok 0
    }
  }
}
if {$south_ok} {
  pass "descriptor, calendar and reference-count macros in a row on the south edge"
}

# Check the keep-outs
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders rows reach into a macro keep-out"
} else {
  pass "no row within the macro keep-outs"
}

# Check pin sides and layers
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set pin_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    set pin_ok 0
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  switch -glob $name {
    s_axis_* { set want west }
    m_axis_* { set want east }
    stg_* { set want north }
    default { set want south }
  }
  if {$side != $want} {
    fail "port $name is on the $side edge, not $want"
    set pin_ok 0
  }
  if {($side in {west east} && $layer ni {M4 M6}) || ($side in {north south} && $layer != "M5")} {
    fail "port $name is on $layer"
    set pin_ok 0
  }
  if {$name in {clk_line_hi clk_line_lo apb_pclk scan_clk} && abs([$box xMin] - $middle) > 12000} {
    fail "clock port $name is not in the middle of the south edge"
    set pin_ok 0
  }
}
if {$pin_ok} {
  pass "ports on their interface's edge and layers, clocks in the middle of the south edge"
}

# Check the lane stripes
# The reserved tracks must carry blockages over the whole die, and no supply
# shape or via may sit on M7 inside them.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
set reserved 0
foreach x $tracks {
  foreach stripe $stripes {
    if {$x >= [lindex $stripe 0] && $x <= [lindex $stripe 1]} {
      incr reserved
      break
    }
  }
}
set share [expr {double($reserved) / max(1, [llength $tracks])}]
if {abs($share - 1.0 / 3) > 0.02} {
  fail [format "%.1f%% of the M7 tracks are reserved, not a third" [expr {100 * $share}]]
} else {
  pass [format "%d M7 stripes reserve %.1f%% of the tracks" [llength $stripes] [expr {100 * $share}]]
}
set intrusions 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[$via getTopLayer] != $m7 && [$via getBottomLayer] != $m7} {
          continue
        }
      } elseif {[$shape getTechLayer] != $m7} {
        continue
      }
      foreach stripe $stripes {
        if {[$shape xMax] > [lindex $stripe 0] && [$shape xMin] < [lindex $stripe 1]} {
          incr intrusions
        }
      }
    }
  }
}
if {$intrusions > 0} {
  fail "$intrusions supply shapes on M7 lie in a reserved stripe"
} else {
  pass "no supply shape on M7 in a reserved stripe"
}

# Check the layers above M7
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > 7} {
        incr high_pins
      }
    }
  }
}
if {$high_pins > 0} {
  fail "$high_pins signal pins above M7"
} else {
  pass "no signal pin above M7"
}

# Check scan
# Every flop outside the clock switch and the reset synchronizers is a scan
# flop, and each chain runs from scan_in[i] to scan_out[i].
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    if {![string match *u_clock_switch* $name] && ![string match *reset_sync* $name]} {
      if {$plain < 10} {
        fail "flop $name is a $master, not a scan flop"
      }
      incr plain
    }
  }
}
if {$plain == 0} {
  pass "[llength $scan_flops] scan flops, none missing outside the clock switch and reset synchronizers"
} elseif {$plain > 10} {
  fail "[expr {$plain - 10}] more flops are not scan flops"
}

# Trace a net back through buffers and inverters to its source
# The result is {cell ITERM}, {port BTERM} or an empty list. Results are kept
# by net, because the scan enable net has a pin on every scan flop.
proc source_of {net} {
  if {[info exists ::source_cache($net)]} {
    return $::source_cache($net)
  }
  set ::source_cache($net) [trace_source $net]
  return $::source_cache($net)
}

proc trace_source {net} {
  for {set depth 0} {$net != "NULL" && $depth < 32} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "INPUT"} {
          return [list port $bterm]
        }
      }
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return [list cell $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set stitched 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set source [source_of [$bterm getNet]]
  set length 0
  while {[lindex $source 0] == "cell" && $length <= [llength $scan_flops]} {
    set flop [[lindex $source 1] getInst]
    if {![string match SDF* [[$flop getMaster] getName]]} {
      break
    }
    if {[lindex [source_of [[$flop findITerm SE] getNet]] 1] != [$block findBTerm scan_en]} {
      fail "scan flop [$flop getName] has SE off scan_en"
    }
    incr length
    set source [source_of [[$flop findITerm SI] getNet]]
  }
  if {[lindex $source 0] != "port" || [[lindex $source 1] getName] != "scan_in\[$bit\]"} {
    fail "scan_out\[$bit\] does not trace back to scan_in\[$bit\]"
  } else {
    incr chains
    incr stitched $length
  }
}
if {$stitched != [llength $scan_flops]} {
  fail "$chains chains hold $stitched of [llength $scan_flops] scan flops"
} else {
  pass "$chains chains hold all $stitched scan flops"
}

# Report the verdict
if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
