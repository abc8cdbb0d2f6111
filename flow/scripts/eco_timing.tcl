# Routed-database change: timing on the extracted wires
#
# Shared by the ECO stages. Extraction drops the router's patches from the
# database in memory, so a session that extracts never writes a database:
# eco_report.tcl extracts and writes SPEF, and the sessions that change and
# write the database read that SPEF. The constraints take the tree's mean
# arrival for the port budgets once they know that the tree is built.

# Read the constraints with the tree built
proc eco_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(TEAM_SDC_FILE)]
  set_propagated_clock [all_clocks]
}

# Extract the routed wires and write them as SPEF_NAME
proc eco_extract {spef_name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$spef_name
}

# Annotate each corner with the same extraction
proc eco_read_spef {spef_name} {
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
