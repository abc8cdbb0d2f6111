# Routed-database change
#
# Repairs the slew and capacitance misses, the setup misses and the hold misses
# that remain on the extracted wires of the detailed route, each where its
# setting asks for it, and routes the changed nets globally. eco_route.tcl then
# routes them in detail.
# The route stage keeps its database as 5_route_base.odb; this stage reads it
# and writes 5_eco_repaired.odb, from which eco_route.tcl writes 5_route.odb
# for the finish stage. Cells that were there
# before are locked while the new and resized ones are legalized, so only the
# nets of new, resized or moved cells and the nets whose pins changed lose
# their wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route_base.sdc
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Time the built tree on the extracted wires, before the change
# eco_report.tcl extracted them in a session of its own, since extraction
# drops the router's patches from the database that this stage writes.
source [file join [file dirname [info script]] eco_timing.tcl]
eco_constraints
eco_read_spef 5_eco_before.spef

# Change and route again only where a repair is asked for
set rerouted_names {}
set eco_repairs [expr {$::env(ECO_DESIGN_REPAIR) || $::env(ECO_SETUP_REPAIR) || $::env(ECO_HOLD_REPAIR)}]
if {$eco_repairs} {
  # Record every cell and the pins of every net
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # Repair
  # The filler cells go first, so that new cells find room beside their pins.
  remove_fillers
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  # The HB delay cells stay barred until the hold repair, since the resizer
  # takes them for buffers: R26's slew repair drove a 43 fF wire with an
  # HB1xp67 (843 ps of slew, 290 ps), and setup fell from -90.3 to -270.7 ps.
  set_dont_use [get_lib_cells */HB*]
  # Slew and capacitance first, so that timing repair starts from legal
  # transitions; this buffers nets such as the scan enable to the cloned clock
  # gates, whose pins see a slew over Liberty's limit on the routed wires.
  if {$::env(ECO_DESIGN_REPAIR)} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  }
  if {$::env(ECO_SETUP_REPAIR)} {
    repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  }
  if {$::env(ECO_HOLD_REPAIR)} {
    unset_dont_use [get_lib_cells */HB*]
    # The hold repair keeps ECO_HOLD_SETUP_MARGIN ps of setup slack on the
    # paths that it delays, since it times the nets that it splits without
    # wires: on R26 it put a delay cell on a port net ahead of the ingress gate
    # enables, and setup fell from -90.3 to -121.8 ps once routed.
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
      -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) \
      -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -verbose
  }

  # Legalize only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # The new cells keep the flow's site of padding on each side, which keeps
  # an M2 track free between neighbours' pins (R20's first router pass found
  # 17,478 M2 end-of-line and 5,884 M2 short markers at cells edge to edge).
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net that changed
  # A net changed where its pins differ from before, or where one of its cells
  # is new, resized or moved.
  set changed_cells [dict create]
  set new_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $cells_before $name]} {
      dict set changed_cells $name 1
      incr new_cells
    } elseif {[lrange [dict get $cells_before $name] 0 2] ne [lrange $now 0 2]} {
      dict set changed_cells $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
      lappend rerouted_names $name
    }
  }
  puts "eco: new_cells $new_cells"
  puts "eco: changed_cells [dict size $changed_cells]"
  puts "eco: rerouted_nets $rerouted"

  # Route the changed nets globally
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

# Save the repaired database
# The detailed route of the changed nets is a stage of its own (eco_route.tcl),
# so that it can start again from here without a new repair. The names of the
# nets that lost their wires go beside the database.
set listed [open $::env(RESULTS_DIR)/5_eco_rerouted.txt w]
foreach name $rerouted_names {
  puts $listed $name
}
close $listed
orfs_write_db $::env(RESULTS_DIR)/5_eco_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_repaired.sdc
