# Routed-database change: detailed route
#
# Routes in detail the nets that the repair step (eco.tcl) took the wires off,
# renames nets that share a cell's name, fills, and writes 5_route.odb for the
# finish stage. With every repair off, no net lost its wires, and this step
# only renames and writes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_repaired.odb 5_eco_repaired.sdc
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set eco_repairs [expr {$::env(ECO_DESIGN_REPAIR) || $::env(ECO_SETUP_REPAIR) || $::env(ECO_HOLD_REPAIR)}]

# The nets to route, each with the guides of the repair step's global route
set listed [open $::env(RESULTS_DIR)/5_eco_rerouted.txt]
set names [split [string trim [read $listed]] "\n"]
close $listed
set unguided {}
set unrouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    continue
  }
  incr unrouted
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided $name
  }
}
puts "eco: listed_nets [llength $names]"
puts "eco: unrouted_nets $unrouted"
if {[llength $unguided]} {
  error "eco: [llength $unguided] nets to route have no route guide, the first [lindex $unguided 0]"
}

# Take the wires off the nets of the pins that a failed route names
# The router can stop with DRT-1231, a pin without an access point, on a net
# that the repair did not touch, where a new cell now covers the old access.
# Such a net is routed again with the others.
proc eco_free_named_nets {block text} {
  set freed 0
  foreach line [split $text "\n"] {
    if {![string match "*DRT-1231*" $line]} {
      continue
    }
    foreach token [regexp -all -inline {[^\s(),:]+} $line] {
      set nets {}
      set iterm [$block findITerm $token]
      if {$iterm ne "NULL"} {
        lappend nets [$iterm getNet]
      } elseif {[set inst [$block findInst $token]] ne "NULL"} {
        foreach pin [$inst getITerms] {
          lappend nets [$pin getNet]
        }
      } elseif {[set net [$block findNet $token]] ne "NULL"} {
        lappend nets $net
      }
      foreach net $nets {
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
          continue
        }
        odb::dbWire_destroy [$net getWire]
        puts "eco: freed_net [$net getName]"
        incr freed
      }
    }
  }
  return $freed
}

# Count the markers of a router's report and the nets that they name
# Each marker has three lines: its type, its sources (net:NAME, inst:NAME or
# obs) and its box. A line of any other form stops the stage.
proc eco_markers {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set count 0
  set nets [dict create]
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[string match "srcs:*" $line]} {
      foreach token [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[string match net:* $token]} {
          dict set nets [string range $token 4 end] 1
        }
      }
    } elseif {![string match "bbox = *" $line] && ![string match "comment:*" $line]} {
      error "eco: unparsed line in $path: $line"
    }
  }
  return [dict create count $count nets [dict keys $nets]]
}

if {$unrouted > 0} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  set tries 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    incr tries
    set freed [eco_free_named_nets $block "$route_log\n$message"]
    puts "eco: route_try $tries stopped ($message), freed_nets $freed"
    if {$freed == 0 || $tries >= 4} {
      error "eco: the detailed route of the change stopped: $message"
    }
    # A freed net keeps the guides of the first global route.
  }

  # Route again the nets that the router's markers name
  # R30's change left 423 violations from the router's fourth pass to its
  # sixteenth, on the rails and on nets that the change did not touch, where
  # the router only repairs around each marker and keeps the wires of the
  # nets that it did not route. Each further round takes the wires off every
  # signal net that a marker names and routes those nets again, up to
  # ECO_ROUTE_ROUNDS rounds in all.
  set rounds [expr {[env_var_exists_and_non_empty ECO_ROUTE_ROUNDS] ? $::env(ECO_ROUTE_ROUNDS) : 1}]
  for {set round 1} {1} {incr round} {
    set markers [eco_markers $::env(REPORTS_DIR)/5_eco_drc.rpt]
    puts "eco: route_round $round markers [dict get $markers count]"
    if {[dict get $markers count] == 0 || $round >= $rounds} {
      break
    }
    file copy -force $::env(REPORTS_DIR)/5_eco_drc.rpt $::env(REPORTS_DIR)/5_eco_drc_round$round.rpt
    set freed 0
    foreach name [dict get $markers nets] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
    puts "eco: route_round $round freed_nets $freed"
    if {$freed == 0} {
      break
    }
    detailed_route {*}$route_args
  }
  if {[dict get $markers count] > 0} {
    utl::warn FLW 986 "eco: the detailed route of the change left [dict get $markers count] violations"
  }
}

# Rename nets that share a cell's name
# The tree hooks name a new buffer and its output net alike, which a Verilog
# netlist can't hold, since a wire and a cell share one name space there.
set cell_names [dict create]
foreach inst [$block getInsts] {
  dict set cell_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $cell_names $name]} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "eco: renamed_nets $renamed"

# Fill and connect
if {$eco_repairs} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
