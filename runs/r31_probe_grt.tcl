# Probe of R31's global route (runs/r31_full_pass.rst)
#
# Reads the global route stage's database with the constraints of the built
# tree, routes it globally again with the flow's layer settings, reports the
# worst setup paths, counts the failing endpoints with a hold delay cell on
# their worst path, and runs a setup repair that removes no buffer. It
# changes no file. Run it in the flow's environment, for example:
#   make --eval 'probe: ; $(FLOW_RUN) RUN_LOG_NAME_STEM=probe_grt RUN_SCRIPT=$(CURDIR)/runs/r31_probe_grt.tcl' probe

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(TEAM_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 20 -allow_congestion
estimate_parasitics -global_routing
proc probe_figures {label} {
  puts [format "probe: %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f setup_violations %d hold_violations %d" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}
probe_figures restored
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
# Delay cells on the worst path of each failing endpoint
set with_hb 0
set failing 0
set hb_delay 0.0
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  incr failing
  set found 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_cells -of_objects $pin]
    if {$inst ne "" && [string match HB* [get_property [get_lib_cells -of_objects $inst] name]]} {
      set found 1
    }
  }
  incr with_hb $found
}
puts "probe: $failing failing endpoints, $with_hb with an HB delay cell on the worst path"
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -verbose
probe_figures "after a setup repair that keeps buffers"
report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -endpoint_path_count 1 -digits 1
