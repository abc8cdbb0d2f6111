# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the power grid analysis (PSM-0021).
# The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5
# The platform's clock wire estimate of 51 ohm/um is that of the lower layers, and
# the tree runs on M5 and M6.
set_wire_rc -clock -layer M5
