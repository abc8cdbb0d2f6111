# Layout pictures

# Draw the placed cells, macros, pins and lane stripes
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 1600 $::env(WORK_HOME)/$::env(GROUTE_PICTURES)_placed.png

# Draw the congestion map over the macros
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 1600 $::env(WORK_HOME)/$::env(GROUTE_PICTURES)_congestion.png
