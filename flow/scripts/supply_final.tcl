# Supply pins of the final database
#
# The global connections skip a cell marked do-not-touch (ODB-0383), such as
# the low branch's running-status pad cells that the tree stage keeps fixed,
# so their supply pins stay on no net. This hook, after the fill step, lifts
# the mark from each cell with an open supply pin, connects it by the grid's
# global connections and marks it again, then fails if any supply pin is
# still open. The fill step copies the routed database when there is no fill,
# so the hook writes that step's database again.

set block [ord::get_db_block]

# List the cells with a supply pin on no net
proc open_supply_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

set open_cells [open_supply_cells $block]
set held {}
foreach inst $open_cells {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set still_open [open_supply_cells $block]
puts "supply: [llength $open_cells] cells had an open supply pin, [llength $held] of them do-not-touch"
if {[llength $still_open] > 0} {
  utl::error FLW 987 "[llength $still_open] cells still have an open supply pin, the first [[lindex $still_open 0] getName]"
}
foreach inst $open_cells {
  puts "supply: connected [$inst getName] ([[$inst getMaster] getName])"
}
if {[info exists ::env(SUPPLY_FINAL_CHECK_ONLY)]} {
  return
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
