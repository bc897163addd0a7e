name,figure,value
rfi_slice,bench_cancellation_db,49.2
rfi_slice,bench_channels,256
rfi_slice,bench_clean_latency_cycles,20
rfi_slice,bench_recovery_samples,6
rfi_slice,bench_update_cycles,12
rfi_slice,cell_area_um2,841114
rfi_slice,channel_load,0.872727
rfi_slice,core_area_um2,2.98533e+06
rfi_slice,die_area_um2,3.06238e+06
rfi_slice,excepted_endpoints,4220
rfi_slice,exceptions,19
rfi_slice,hold_slack_ns,0.07402
rfi_slice,max_delays_ns,7.272
rfi_slice,period_ns,7.272
rfi_slice,power_mw,58.4801
rfi_slice,setup_slack_ns,0.514809
rfi_slice,synth_cells,42451
rfi_slice,timed_endpoints,31738
rfi_slice,wire_length_um,3.92174e+06
rfi_slice_eco1,bench_cancellation_db,49.2
rfi_slice_eco1,bench_channels,256
rfi_slice_eco1,bench_clean_latency_cycles,20
rfi_slice_eco1,bench_floored_updates,22
rfi_slice_eco1,bench_recovery_samples,6
rfi_slice_eco1,bench_update_cycles,12
rfi_slice_eco1,cell_area_um2,847784
rfi_slice_eco1,channel_load,0.872727
rfi_slice_eco1,core_area_um2,2.98533e+06
rfi_slice_eco1,die_area_um2,3.06238e+06
rfi_slice_eco1,excepted_endpoints,4220
rfi_slice_eco1,exceptions,19
rfi_slice_eco1,hold_slack_ns,0.074016
rfi_slice_eco1,max_delays_ns,7.272
rfi_slice_eco1,period_ns,7.272
rfi_slice_eco1,power_mw,58.9081
rfi_slice_eco1,setup_slack_ns,0.269673
rfi_slice_eco1,synth_cells,42131
rfi_slice_eco1,timed_endpoints,31936
rfi_slice_eco1,wire_length_um,3.9844e+06
