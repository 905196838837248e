name,figure,value
ddm_rx,cell_area_um2,3989.28
ddm_rx,core_area_um2,11775.1
ddm_rx,die_area_um2,12248.5
ddm_rx,excepted_endpoints,0
ddm_rx,exceptions,2
ddm_rx,hold_slack_ns,0.008947
ddm_rx,period_ns,0.909
ddm_rx,power_mw,51.1986
ddm_rx,setup_slack_ns,0.026067
ddm_rx,synth_cells,29083
ddm_rx,timed_endpoints,8652
ddm_rx,wire_length_um,117183
ddm_top,bench_cell_cycles,8192
ddm_top,bench_lanes,2
ddm_top,cell_area_um2,4749.92
ddm_top,core_area_um2,124516
ddm_top,die_area_um2,126147
ddm_top,excepted_endpoints,508
ddm_top,exceptions,14
ddm_top,hold_slack_ns,0.009332
ddm_top,lane_cycles_per_cell,16384
ddm_top,max_delays_ns,0.909
ddm_top,period_ns,0.909
ddm_top,power_mw,419.953
ddm_top,setup_slack_ns,0.003039
ddm_top,synth_cells,27659
ddm_top,timed_endpoints,21296
ddm_top,wire_length_um,423603
