# Pin constraints by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Sort the ports by edge
# Every port must match one group, so a new port can't drift to any edge unnoticed.
set groups {
  west {s_axis_*}
  east {m_axis_*}
  north {stg_*}
  clocks {clk_line_hi clk_line_lo apb_pclk scan_clk}
  south {apb_* core_rst_n rate_* scan_* test_mode}
}
array unset members
set unmatched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  set found ""
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $group
        break
      }
    }
    if {$found != ""} {
      break
    }
  }
  if {$found == ""} {
    lappend unmatched $name
  } else {
    lappend members($found) $name
  }
}
if {[llength $unmatched] > 0} {
  utl::error FLW 940 "ports without an edge: [lrange $unmatched 0 9]"
}

# Constrain each edge
# The clock pins take the middle 20 um of the south edge, just below the gap
# that the south macro row leaves for the clock switch.
set_io_pin_constraint -pin_names $members(west) -region left:*
set_io_pin_constraint -pin_names $members(east) -region right:*
set_io_pin_constraint -pin_names $members(north) -region top:*
set_io_pin_constraint -pin_names $members(clocks) -region \
  [format "bottom:%.3f-%.3f" [expr {$middle - 10}] [expr {$middle + 10}]]
set_io_pin_constraint -pin_names $members(south) -region bottom:*
foreach group {west east north clocks south} {
  puts "pins: [llength $members($group)] on $group"
}
