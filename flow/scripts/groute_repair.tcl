# Global route: slew, capacitance and setup after the hold repair
#
# The flow's global route repairs slew and capacitance first and then setup
# and hold, so the delay cells of its hold repair, and the tree stage's delay
# cells on nets that the global route made longer, are never held to the
# slew limit on the route's parasitics. On R30's routed wires the worst setup
# path ran through an HB4xp67 that drove 32.2 fF of wire at 0.78 ns of slew
# (463 ps at SS where it was placed to cost about 110; runs/r30_full_pass.rst),
# and R26's worst through three delay cells on an input path. This hook runs
# the slew and capacitance repair once more, with the route's margin and the
# HB delay cells barred as wire buffers (design review R49), then the setup
# repair, and routes the nets that they changed.

proc groute_repair_figures {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "groute_repair: %s setup_wns_ps %.1f hold_wns_ps %.1f slew_violations %d cap_violations %d" \
    $label [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] $slew $cap]
}

# Route with the flow's resistance-aware layer assignment, when it is on
set groute_repair_res {}
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
  set groute_repair_res -resistance_aware
}

estimate_parasitics -global_routing
groute_repair_figures before
set_dont_use [get_lib_cells */HB*]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
unset_dont_use [get_lib_cells */HB*]
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$groute_repair_res -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
groute_repair_figures "after the slew repair"

# Repair setup once more, keeping every buffer
# On R31 this hook read setup at -72.3 ps after the route's hold repair, where
# its setup repair had left -5.9 ps, and left -64.6 ps after the slew repair.
# A fresh global route of that database in a probe session read -147.9 ps
# (137 endpoints, 2 of them with a delay cell on the worst path): repair
# buffers on nets that the route made long and resistive (place22209, 46.6 fF,
# about 190 ps to its far load) and 96 ps of tree skew. A setup repair that
# removes no buffer, so that no hold cell is taken out, then met setup there
# and left hold at -4.5 ps at FF, as before it (runs/r31_full_pass.rst).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$groute_repair_res -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
estimate_parasitics -global_routing
groute_repair_figures after
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
