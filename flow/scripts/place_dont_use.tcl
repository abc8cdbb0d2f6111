# Cells kept for later stages

# Bar the HB delay cells from placement repair
# They are free in the flow's list for hold repair after the clock tree, but
# port buffering and repair_design would otherwise take them as buffers.
set_dont_use [get_lib_cells */HB*]

# SLVT cells stay free here: synthesis maps to LVT and RVT alone, and timing
# repair may then take SLVT on the paths that need it, within the plan's share.
