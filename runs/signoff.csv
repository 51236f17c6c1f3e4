name,figure,value
iqr_tile,bench_cycles,10653
iqr_tile,bench_cycles_per_group,256
iqr_tile,bench_steady_from_ns,3673
iqr_tile,bench_steady_to_ns,8793
iqr_tile,cell_area_um2,3507.79
iqr_tile,core_area_um2,4897.76
iqr_tile,die_area_um2,5215.58
iqr_tile,hold_slack_ns,0.002164
iqr_tile,period_ns,1
iqr_tile,power_mw,7.97826
iqr_tile,setup_slack_ns,0.005567
iqr_tile,synth_cells,17809
iqr_tile,wire_length_um,110789
