name,figure,value
iqr_node,bench_cycles,10656
iqr_node,bench_cycles_per_group,256
iqr_node,bench_steady_from_ns,4037
iqr_node,bench_steady_to_ns,9157
iqr_node,cell_area_um2,9368.15
iqr_node,core_area_um2,125388
iqr_node,die_area_um2,134613
iqr_node,excepted_endpoints,180
iqr_node,exceptions,10
iqr_node,hold_slack_ns,0.011131
iqr_node,max_delays_ns,1
iqr_node,period_ns,1
iqr_node,power_mw,203.173
iqr_node,setup_slack_ns,0.032965
iqr_node,synth_cells,36759
iqr_node,timed_endpoints,70156
iqr_node,wire_length_um,1.21321e+06
iqr_node_metal_eco,bench_cycles,10656
iqr_node_metal_eco,bench_cycles_per_group,256
iqr_node_metal_eco,bench_steady_from_ns,4037
iqr_node_metal_eco,bench_steady_to_ns,9157
iqr_node_metal_eco,cell_area_um2,9368.15
iqr_node_metal_eco,core_area_um2,125388
iqr_node_metal_eco,die_area_um2,134613
iqr_node_metal_eco,excepted_endpoints,180
iqr_node_metal_eco,exceptions,10
iqr_node_metal_eco,hold_slack_ns,0.011131
iqr_node_metal_eco,max_delays_ns,1
iqr_node_metal_eco,period_ns,1
iqr_node_metal_eco,power_mw,203.175
iqr_node_metal_eco,setup_slack_ns,0.032964
iqr_node_metal_eco,synth_cells,36792
iqr_node_metal_eco,timed_endpoints,70158
iqr_node_metal_eco,wire_length_um,1.21378e+06
iqr_tile,cell_area_um2,3461.32
iqr_tile,core_area_um2,4897.76
iqr_tile,die_area_um2,5215.58
iqr_tile,excepted_endpoints,0
iqr_tile,exceptions,2
iqr_tile,hold_slack_ns,0.007521
iqr_tile,period_ns,1
iqr_tile,power_mw,9.59724
iqr_tile,setup_slack_ns,0.006842
iqr_tile,synth_cells,17809
iqr_tile,timed_endpoints,16376
iqr_tile,wire_length_um,111364
