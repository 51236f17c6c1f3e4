name,figure,value
iqr_node,bench_cycles,10653
iqr_node,bench_cycles_per_group,256
iqr_node,bench_steady_from_ns,3673
iqr_node,bench_steady_to_ns,8793
iqr_node,cell_area_um2,9079.81
iqr_node,core_area_um2,125388
iqr_node,die_area_um2,134613
iqr_node,excepted_endpoints,116
iqr_node,exceptions,10
iqr_node,hold_slack_ns,0.007619
iqr_node,max_delays_ns,1
iqr_node,period_ns,1
iqr_node,power_mw,201.215
iqr_node,setup_slack_ns,0.029701
iqr_node,synth_cells,36317
iqr_node,timed_endpoints,69546
iqr_node,wire_length_um,1.22001e+06
iqr_node_eco,bench_cycles,10656
iqr_node_eco,bench_cycles_per_group,256
iqr_node_eco,bench_steady_from_ns,4037
iqr_node_eco,bench_steady_to_ns,9157
iqr_node_eco,cell_area_um2,9142.08
iqr_node_eco,core_area_um2,125388
iqr_node_eco,die_area_um2,134613
iqr_node_eco,excepted_endpoints,180
iqr_node_eco,exceptions,10
iqr_node_eco,hold_slack_ns,0.007627
iqr_node_eco,max_delays_ns,1
iqr_node_eco,period_ns,1
iqr_node_eco,power_mw,200.801
iqr_node_eco,setup_slack_ns,0.029701
iqr_node_eco,synth_cells,36759
iqr_node_eco,timed_endpoints,69966
iqr_node_eco,wire_length_um,1.22718e+06
iqr_tile,cell_area_um2,3400
iqr_tile,core_area_um2,4897.76
iqr_tile,die_area_um2,5215.58
iqr_tile,excepted_endpoints,0
iqr_tile,exceptions,2
iqr_tile,hold_slack_ns,0.005635
iqr_tile,period_ns,1
iqr_tile,power_mw,9.44617
iqr_tile,setup_slack_ns,0.006478
iqr_tile,synth_cells,17809
iqr_tile,timed_endpoints,16258
iqr_tile,wire_length_um,109691
