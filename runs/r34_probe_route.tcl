# Probe of R31's global route database (runs/r34_full_pass.rst)
#
# Reads the database that R31's global route stage wrote (5_1_grt.odb, with
# its repairs) with the constraints of the built tree, routes it globally
# again with the layer adjustments in PROBE_ADJ, with resistance-aware layer
# assignment when PROBE_RES is 1, and reports slack and the tree on the
# route's parasitics. It changes no file of the build it reads. Run it in the
# flow's environment on a copy of R31's build, for example:
#   make --eval 'probe: ; $(FLOW_RUN) RUN_LOG_NAME_STEM=probe RUN_SCRIPT=$(CURDIR)/runs/r34_probe_route.tcl' probe \
#     FLOW_BUILD=COPY FLOW_CORES=2 PROBE_RES=1 "PROBE_ADJ=M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.10 M7 0.10"

source $::env(SCRIPTS_DIR)/load.tcl
set team_scripts [file dirname $::env(LAYER_PARASITICS_FILE)]
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(TEAM_SDC_FILE)
set_propagated_clock [all_clocks]
source $team_scripts/route_layers.tcl
foreach {layer adjustment} $::env(PROBE_ADJ) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set args {}
if {$::env(PROBE_RES) == 1} {
  set args {-resistance_aware}
}
puts "probe: global_route $args"
global_route -congestion_iterations 20 -allow_congestion -verbose {*}$args
estimate_parasitics -global_routing
puts [format "probe: res %s adj {%s} setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f setup_violations %d hold_violations %d" \
  $::env(PROBE_RES) $::env(PROBE_ADJ) \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1

# The tree and the slack on this route, as make groute-tree reports them
set name probe_res$::env(PROBE_RES)
set from 4_cts
source $team_scripts/tree_report.tcl
