name,figure,value
denc_tile,bench_codes_per_cycle,32
denc_tile,bench_latency_cycles,19
denc_tile,cell_area_um2,3828.15
denc_tile,core_area_um2,6378.75
denc_tile,die_area_um2,6733.34
denc_tile,excepted_endpoints,0
denc_tile,exceptions,2
denc_tile,hold_slack_ns,0.006865
denc_tile,period_ns,0.8
denc_tile,power_mw,15.1502
denc_tile,setup_slack_ns,0.030192
denc_tile,synth_cells,21144
denc_tile,timed_endpoints,19794
denc_tile,wire_length_um,105645
denc_top,bench_codes_per_cycle,32
denc_top,bench_latency_cycles,19
denc_top,cell_area_um2,3471.66
denc_top,core_area_um2,112350
denc_top,die_area_um2,112816
denc_top,excepted_endpoints,3010
denc_top,exceptions,9
denc_top,hold_slack_ns,0.005718
denc_top,max_delays_ns,0.64
denc_top,period_ns,0.8
denc_top,setup_slack_ns,0.00088
denc_top,synth_cells,14927
denc_top,timed_endpoints,33266
denc_top,wire_length_um,508414
denc_top-channel_weights,bench_codes_per_cycle,32
denc_top-channel_weights,bench_latency_cycles,16
denc_top-channel_weights,cell_area_um2,3365.92
denc_top-channel_weights,core_area_um2,88771.7
denc_top-channel_weights,die_area_um2,89187.5
denc_top-channel_weights,excepted_endpoints,2942
denc_top-channel_weights,exceptions,9
denc_top-channel_weights,hold_slack_ns,0.006541
denc_top-channel_weights,max_delays_ns,0.8
denc_top-channel_weights,period_ns,1
denc_top-channel_weights,power_mw,112.555
denc_top-channel_weights,setup_slack_ns,0.069756
denc_top-channel_weights,synth_cells,14806
denc_top-channel_weights,timed_endpoints,32900
denc_top-channel_weights,wire_length_um,490859
denc_top-config_lock,bench_codes_per_cycle,32
denc_top-config_lock,bench_latency_cycles,16
denc_top-config_lock,cell_area_um2,3391.44
denc_top-config_lock,core_area_um2,88771.7
denc_top-config_lock,die_area_um2,89187.5
denc_top-config_lock,excepted_endpoints,2942
denc_top-config_lock,exceptions,9
denc_top-config_lock,hold_slack_ns,0.008688
denc_top-config_lock,max_delays_ns,0.8
denc_top-config_lock,period_ns,1
denc_top-config_lock,power_mw,108.143
denc_top-config_lock,setup_slack_ns,0.153743
denc_top-config_lock,synth_cells,14770
denc_top-config_lock,timed_endpoints,32998
denc_top-config_lock,wire_length_um,474025
