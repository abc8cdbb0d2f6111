# Global route and layout pictures
#
# Routes the placed design (3_place) globally, or the design named by
# GROUTE_FROM (4_cts for the map after the clock tree, with the tree's
# arrivals and the slack on the route's parasitics), and names its database,
# reports and pictures after GROUTE_NAME (groute by default).

set from [expr {[info exists ::env(GROUTE_FROM)] ? $::env(GROUTE_FROM) : "3_place"}]
set name [expr {[info exists ::env(GROUTE_NAME)] ? $::env(GROUTE_NAME) : "groute"}]
set ::env(GROUTE_PICTURES) [expr {$name eq "groute" ? "tigress_pb" : "tigress_pb_$name"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $from.odb $from.sdc

# Set layers and capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and keep the congestion report
# The route may end with overflow, since its map is what this stage is for.
# After the tree it assigns layers by resistance when the flow's route
# does (ENABLE_RESISTANCE_AWARE), so that its tree report is the route's.
set resistance_aware {}
if {$from eq "4_cts" && [info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
  set resistance_aware -resistance_aware
}
tee -file $::env(REPORTS_DIR)/$name.txt [list global_route \
  -congestion_report_file $::env(REPORTS_DIR)/${name}_congestion.rpt \
  -congestion_iterations $::env(GROUTE_CONGESTION_ITERATIONS) -allow_congestion -verbose {*}$resistance_aware]
orfs_write_db $::env(RESULTS_DIR)/5_1_$name.odb
write_guides $::env(RESULTS_DIR)/5_1_$name.guide

# Collect overflow by layer
set text [read [set file [open $::env(REPORTS_DIR)/$name.txt]]]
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
set report [open $::env(REPORTS_DIR)/${name}_figures.txt w]
foreach {figure value} [concat [list overflow_total $total] $figures] {
  puts "groute: $figure $value"
  puts $report "$figure $value"
}
close $report

# Judge the tree and the slack on the global route
if {$from eq "4_cts"} {
  source [file join [file dirname [info script]] tree_report.tcl]
}

# Draw the layout off screen
# The pictures come from a GUI started inside this session, since the congestion
# map exists only while the global route is loaded.
if {![ord::openroad_gui_compiled]} {
  utl::error FLW 971 "the layout pictures need openroad with its GUI"
}
gui::show "source [file join [file dirname [info script]] groute_images.tcl]" false
foreach picture {placed congestion} {
  set path $::env(WORK_HOME)/$::env(GROUTE_PICTURES)_$picture.png
  if {![file exists $path]} {
    utl::error FLW 972 "no $picture picture was written"
  }
  puts "groute: picture $path"
}
