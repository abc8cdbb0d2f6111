# Cells kept for later stages

# Bar the HB delay cells from placement repair
# They are free in the flow's list for hold repair after the clock tree, but
# port buffering and repair_design would otherwise take them as buffers.
set_dont_use [get_lib_cells */HB*]

# Bar SLVT cells until the clock tree
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
