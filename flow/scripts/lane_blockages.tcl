# Reserved M7 lane stripes

source [file join [file dirname [info script]] lanes.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[[ord::get_db] getTech] findLayer M7]

# Take the supply vias above M5 out of the stripes
# pdngen joins every M5 strap to M8, also the dense straps over narrow macros
# that lie under a stripe, and each such via stack puts M6 and M7 shapes on the
# reserved tracks. Those straps then feed the macro's pins only.
set stripes [lane_stripes $block]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
        if {$level < 5 || $level > 7} {
          continue
        }
      } elseif {[lsearch {M6 M7} [[$box getTechLayer] getName]] < 0} {
        continue
      }
      foreach stripe $stripes {
        lassign $stripe x0 x1
        if {[$box xMax] > $x0 && [$box xMin] < $x1} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "lanes: $removed supply vias and pads taken out of the stripes"

# Remove short M5 stubs
# Between macros stacked 1.3 um apart, pdngen leaves M5 pieces that touch no
# rail and no strap above.
set stubs 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] < $dbu / 2} {
        odb::dbSBox_destroy $box
        incr stubs
      }
    }
  }
}
puts "lanes: $stubs short M5 stubs removed"

# Block each stripe over the whole die
# The blockages go in after the power grid, because pdngen treats any M7
# obstruction as a channel to repair.
set blocked 0
foreach stripe $stripes {
  lassign $stripe x0 x1
  odb::dbObstruction_create $block $m7 $x0 [$die yMin] $x1 [$die yMax]
  set blocked [expr {$blocked + $x1 - $x0}]
}
puts [format "lanes: %d M7 stripes block %.1f%% of the die width" \
  [llength $stripes] [expr {100.0 * $blocked / ([$die xMax] - [$die xMin])}]]
