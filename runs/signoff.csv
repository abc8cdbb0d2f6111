name,figure,value
tigress_pb,bench_far_cells_per_cycle,0.7543
tigress_pb,bench_in_cells_per_cycle,1
tigress_pb,bench_out_cells_per_cycle,1
tigress_pb,bench_release_cycles,4
tigress_pb,bench_release_jitter_cycles,0
tigress_pb,cell_area_um2,18084.4
tigress_pb,core_area_um2,85885.5
tigress_pb,die_area_um2,88438.2
tigress_pb,excepted_endpoints,1980
tigress_pb,exceptions,78
tigress_pb,hold_slack_ns,-0.100491
tigress_pb,max_delays_ns,0.941
tigress_pb,period_ns,0.941176
tigress_pb,power_mw,205.331
tigress_pb,setup_slack_ns,-0.088361
tigress_pb,synth_cells,101699
tigress_pb,timed_endpoints,145615
tigress_pb,wire_length_um,1.55807e+06
