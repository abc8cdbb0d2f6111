# Floorplan settings that break the targets

export FLOORPLAN_UTILIZATION = 0.55
export FLOORPLAN_ASPECT_MAX = 1.5
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M9
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export BANK_CHANNEL = 10
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 2
export LANE_PERIOD_TRACKS = 96
export LANE_TRACKS = 24
