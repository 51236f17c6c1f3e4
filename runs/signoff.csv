name,figure,value
iqr_node,bench_cycles,10665
iqr_node,bench_cycles_per_group,256
iqr_node,bench_steady_from_ns,3744
iqr_node,bench_steady_to_ns,8403
iqr_node,cell_area_um2,9423.42
iqr_node,core_area_um2,125388
iqr_node,die_area_um2,134613
iqr_node,excepted_endpoints,184
iqr_node,exceptions,10
iqr_node,hold_slack_ns,0.010862
iqr_node,max_delays_ns,0.909
iqr_node,period_ns,0.909
iqr_node,power_mw,226.765
iqr_node,setup_slack_ns,0.015998
iqr_node,synth_cells,38238
iqr_node,timed_endpoints,70426
iqr_node,wire_length_um,1.19793e+06
iqr_tile,cell_area_um2,3487.92
iqr_tile,core_area_um2,4897.76
iqr_tile,die_area_um2,5215.58
iqr_tile,excepted_endpoints,0
iqr_tile,exceptions,2
iqr_tile,hold_slack_ns,0.008016
iqr_tile,period_ns,0.909
iqr_tile,power_mw,10.8209
iqr_tile,setup_slack_ns,0.006656
iqr_tile,synth_cells,18162
iqr_tile,timed_endpoints,16576
iqr_tile,wire_length_um,110488
