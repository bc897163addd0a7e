name,figure,value
rfi_slice,bench_cancellation_db,49.2
rfi_slice,bench_channels,256
rfi_slice,bench_clean_latency_cycles,20
rfi_slice,bench_floored_updates,22
rfi_slice,bench_recovery_samples,6
rfi_slice,bench_update_cycles,12
rfi_slice,cell_area_um2,856194
rfi_slice,channel_load,0.872727
rfi_slice,core_area_um2,2.98533e+06
rfi_slice,die_area_um2,3.06238e+06
rfi_slice,excepted_endpoints,4220
rfi_slice,exceptions,19
rfi_slice,hold_slack_ns,0.077789
rfi_slice,max_delays_ns,7.272
rfi_slice,period_ns,7.272
rfi_slice,power_mw,60.1455
rfi_slice,setup_slack_ns,0.471134
rfi_slice,synth_cells,42014
rfi_slice,timed_endpoints,32090
rfi_slice,wire_length_um,3.99281e+06
rfi_slice_eco2,bench_cancellation_db,49.2
rfi_slice_eco2,bench_channels,256
rfi_slice_eco2,bench_clean_latency_cycles,20
rfi_slice_eco2,bench_floored_updates,22
rfi_slice_eco2,bench_freeze_all_held,224
rfi_slice_eco2,bench_recovery_samples,6
rfi_slice_eco2,bench_update_cycles,12
rfi_slice_eco2,cell_area_um2,856194
rfi_slice_eco2,channel_load,0.872727
rfi_slice_eco2,core_area_um2,2.98533e+06
rfi_slice_eco2,die_area_um2,3.06238e+06
rfi_slice_eco2,excepted_endpoints,4224
rfi_slice_eco2,exceptions,19
rfi_slice_eco2,hold_slack_ns,0.077789
rfi_slice_eco2,max_delays_ns,7.272
rfi_slice_eco2,period_ns,7.272
rfi_slice_eco2,power_mw,60.1466
rfi_slice_eco2,setup_slack_ns,0.471134
rfi_slice_eco2,synth_cells,42020
rfi_slice_eco2,timed_endpoints,32094
rfi_slice_eco2,wire_length_um,3.99395e+06
