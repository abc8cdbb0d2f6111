# Global route and layout pictures

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Set layers and capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and keep the congestion report
# The route may end with overflow, since its map is what this stage is for.
tee -file $::env(REPORTS_DIR)/groute.txt [list global_route \
  -congestion_report_file $::env(REPORTS_DIR)/groute_congestion.rpt \
  -congestion_iterations $::env(GROUTE_CONGESTION_ITERATIONS) -allow_congestion -verbose]
orfs_write_db $::env(RESULTS_DIR)/5_1_groute.odb
write_guides $::env(RESULTS_DIR)/5_1_groute.guide

# Collect overflow by layer
set text [read [set file [open $::env(REPORTS_DIR)/groute.txt]]]
close $file
set figures {}
set total 0
foreach line [split $text \n] {
  if {[regexp {^(M[0-9])\s+[0-9]+\s+[0-9]+\s+([0-9.]+)%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)} $line \
      -> layer usage horizontal vertical overflow]} {
    lappend figures overflow_$layer $overflow usage_${layer}_pct $usage
    incr total $overflow
  }
}
if {[llength $figures] == 0} {
  utl::error FLW 970 "no layer table in the global route report"
}
set report [open $::env(REPORTS_DIR)/groute_figures.txt w]
foreach {name value} [concat [list overflow_total $total] $figures] {
  puts "groute: $name $value"
  puts $report "$name $value"
}
close $report

# Draw the layout off screen
# The pictures come from a GUI started inside this session, since the congestion
# map exists only while the global route is loaded.
if {![ord::openroad_gui_compiled]} {
  utl::error FLW 971 "the layout pictures need openroad with its GUI"
}
gui::show "source [file join [file dirname [info script]] groute_images.tcl]" false
foreach picture {placed congestion} {
  if {![file exists $::env(WORK_HOME)/tigress_pb_$picture.png]} {
    utl::error FLW 972 "no $picture picture was written"
  }
  puts "groute: picture $::env(WORK_HOME)/tigress_pb_$picture.png"
}
