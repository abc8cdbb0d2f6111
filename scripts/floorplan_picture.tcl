# Floorplan picture

# Read the database named by LAYOUT_DB
if {![info exists ::env(LAYOUT_DB)] || ![info exists ::env(LAYOUT_PNG)]} {
  puts "floorplan_picture: LAYOUT_DB and LAYOUT_PNG must be set"
  exit 1
}
read_db $::env(LAYOUT_DB)
puts "floorplan_picture: drawing $::env(LAYOUT_DB)"

# Show macros and cells, and no wires or supply grid
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Colour the cells by unit
# Eight highlight groups: the clock tree takes the last one.
set units {
  0 {u_ingress.*}
  1 {u_egress.*}
  2 {bank*}
  3 {u_stage_in.* u_stage_out.*}
  4 {u_enqueue.* u_sched.* u_calendar.* u_desc_store.*}
  5 {u_refcount.* u_free_cells.* u_arbiter.*}
  6 {u_apb_regs.* u_rate_ctrl.* u_clock_switch.*}
  7 {core_tree_* clock_trunk* clock_port*}
}
foreach {group patterns} $units {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
}
gui::clear_selections

# Save the die area only
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 700 $::env(LAYOUT_PNG)
puts "floorplan_picture: wrote $::env(LAYOUT_PNG)"
exit
