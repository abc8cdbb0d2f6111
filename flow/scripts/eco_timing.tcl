# Routed-database change: timing on the extracted wires
#
# Shared by eco.tcl and eco_route.tcl. The constraints take the tree's mean
# arrival for the port budgets once they know that the tree is built. Each
# corner reads the same extraction, one corner at a time.

# Extract the routed wires, write them as SPEF_NAME and time each corner on them
proc eco_extract {spef_name} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(TEAM_SDC_FILE)]
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$spef_name
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$spef_name
  }
}

# Report the worst setup and hold slack at each corner, and the worst paths
proc eco_slack {label} {
  foreach name {slow fast} {
    set scene [sta::find_scene $name]
    puts [format "eco: %s setup_wns_%s_ps %.1f" $label $name [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    puts [format "eco: %s hold_wns_%s_ps %.1f" $label $name [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
}
