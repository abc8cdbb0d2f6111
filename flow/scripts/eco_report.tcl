# Routed-database change: extracted slack
#
# Extracts ECO_REPORT_DB's wires, writes them as ECO_REPORT_SPEF and reports
# the slack at each corner under ECO_REPORT_LABEL. It writes no database,
# since extraction drops the router's patches.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_REPORT_DB) $::env(ECO_REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] eco_timing.tcl]
eco_constraints
eco_extract $::env(ECO_REPORT_SPEF)
eco_read_spef $::env(ECO_REPORT_SPEF)
eco_slack $::env(ECO_REPORT_LABEL)
