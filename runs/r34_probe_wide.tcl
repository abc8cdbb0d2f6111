# Probe of a wide rule on R31's upper tree nets (runs/r34_full_pass.rst)
#
# Reads R31's tree stage database (4_cts.odb), puts a rule of double width
# and double spacing on the trunk, the root net and the tree's first two
# levels, routes globally with R31's layer settings and reports the tree and
# the slack on the placement estimate and the route's parasitics. It changes
# no file of the build it reads. Run it in the flow's environment on a copy
# of R31's build, as runs/r34_probe_route.tcl says.

source $::env(SCRIPTS_DIR)/load.tcl
set team_scripts [file dirname $::env(LAYER_PARASITICS_FILE)]
load_design 4_cts.odb 4_cts.sdc
set name probe_wide
set block [ord::get_db_block]
create_ndr -name probe_wide -width *2 -spacing *2
set count 0
foreach net [$block getNets] {
  set n [$net getName]
  if {$n eq "core_clock_tree" || [string match core_tree_0_* $n] || [string match core_tree_1_* $n] || [string match clock_trunk* $n]} {
    assign_ndr -ndr probe_wide -net $n
    incr count
  }
}
puts "probe: $count nets on the wide rule"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} {M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.10 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 20 -allow_congestion -verbose
set from 4_cts
source $team_scripts/tree_report.tcl
