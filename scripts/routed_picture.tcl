# Routed layout picture
#
# Draws the cells, macros and signal wires of the database named by LAYOUT_DB,
# without the supply grid or heat maps, into LAYOUT_PNG. Run with
# openroad -gui -no_init -no_splash; `make routed-picture` does.

if {![info exists ::env(LAYOUT_DB)] || ![info exists ::env(LAYOUT_PNG)]} {
  puts "routed_picture: LAYOUT_DB and LAYOUT_PNG must be set"
  exit 1
}
read_db $::env(LAYOUT_DB)
puts "routed_picture: drawing $::env(LAYOUT_DB)"

# Show cells and signal wires
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Save the die area only
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 1000 $::env(LAYOUT_PNG)
puts "routed_picture: wrote $::env(LAYOUT_PNG)"
exit
