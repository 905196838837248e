name,figure,value
ddm_rx,cell_area_um2,3958.82
ddm_rx,core_area_um2,11775.1
ddm_rx,die_area_um2,12248.5
ddm_rx,excepted_endpoints,0
ddm_rx,exceptions,2
ddm_rx,hold_slack_ns,0.006261
ddm_rx,period_ns,0.909
ddm_rx,power_mw,50.8284
ddm_rx,setup_slack_ns,0.041666
ddm_rx,synth_cells,29083
ddm_rx,timed_endpoints,8652
ddm_rx,wire_length_um,117300
