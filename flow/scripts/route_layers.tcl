# Routing layers and capacity

# Keep signals below M8 and the tree on M5 and M6
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

# Reserve capacity for the detailed router
foreach {layer adjustment} $::env(GROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Leave slew and capacitance margin for the extracted wires
# The global route's repair reads these settings when it runs.
if {[info exists ::env(GROUTE_SLEW_MARGIN)] && $::env(GROUTE_SLEW_MARGIN) > 0} {
  set ::env(SLEW_MARGIN) $::env(GROUTE_SLEW_MARGIN)
  set ::env(CAP_MARGIN) $::env(GROUTE_SLEW_MARGIN)
}

# Repair setup on the worst endpoints only
if {[info exists ::env(GROUTE_TNS_END_PERCENT)] && $::env(GROUTE_TNS_END_PERCENT) ne ""} {
  set ::env(TNS_END_PERCENT) $::env(GROUTE_TNS_END_PERCENT)
}
