# Placement timing repair

# Repair setup on the legal placement
# Global placement only sizes for its own estimate, so the placed design is
# repaired here on every failing endpoint, with the HB cells still barred and
# SLVT free. The repaired cells are legalized again in place.
source [file join [file dirname [info script]] place_dont_use.tcl]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0 -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Connect the supply pins of new and resized cells
global_connect
