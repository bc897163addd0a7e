name,figure,value
rfi_slice,bench_cancellation_db,49.2
rfi_slice,bench_channels,256
rfi_slice,bench_clean_latency_cycles,20
rfi_slice,bench_floored_updates,22
rfi_slice,bench_freeze_all_held,224
rfi_slice,bench_recovery_samples,6
rfi_slice,bench_update_cycles,12
rfi_slice,cell_area_um2,863333
rfi_slice,channel_load,0.872727
rfi_slice,core_area_um2,2.98533e+06
rfi_slice,die_area_um2,3.06238e+06
rfi_slice,excepted_endpoints,4224
rfi_slice,exceptions,19
rfi_slice,hold_slack_ns,0.099602
rfi_slice,max_delays_ns,7.272
rfi_slice,period_ns,7.272
rfi_slice,power_mw,57.9326
rfi_slice,setup_slack_ns,0.785466
rfi_slice,synth_cells,42716
rfi_slice,timed_endpoints,32096
rfi_slice,wire_length_um,4.05578e+06
rfi_slice_150,bench_cancellation_db,49.2
rfi_slice_150,bench_channels,256
rfi_slice_150,bench_clean_latency_cycles,20
rfi_slice_150,bench_floored_updates,22
rfi_slice_150,bench_freeze_all_held,224
rfi_slice_150,bench_recovery_samples,6
rfi_slice_150,bench_update_cycles,12
rfi_slice_150,cell_area_um2,863333
rfi_slice_150,channel_load,0.8
rfi_slice_150,core_area_um2,2.98533e+06
rfi_slice_150,die_area_um2,3.06238e+06
rfi_slice_150,excepted_endpoints,4224
rfi_slice_150,exceptions,19
rfi_slice_150,hold_slack_ns,0.099602
rfi_slice_150,max_delays_ns,6.666
rfi_slice_150,period_ns,6.666
rfi_slice_150,power_mw,63.1798
rfi_slice_150,setup_slack_ns,0.179465
rfi_slice_150,synth_cells,42716
rfi_slice_150,timed_endpoints,32096
rfi_slice_150,wire_length_um,4.05578e+06
rfi_slice_sram512,bench_cancellation_db,49.2
rfi_slice_sram512,bench_channels,256
rfi_slice_sram512,bench_clean_latency_cycles,20
rfi_slice_sram512,bench_floored_updates,22
rfi_slice_sram512,bench_freeze_all_held,224
rfi_slice_sram512,bench_recovery_samples,6
rfi_slice_sram512,bench_update_cycles,12
rfi_slice_sram512,cell_area_um2,858126
rfi_slice_sram512,channel_load,0.872727
rfi_slice_sram512,core_area_um2,2.71944e+06
rfi_slice_sram512,die_area_um2,2.79312e+06
rfi_slice_sram512,excepted_endpoints,4224
rfi_slice_sram512,exceptions,19
rfi_slice_sram512,hold_slack_ns,0.106893
rfi_slice_sram512,max_delays_ns,7.272
rfi_slice_sram512,period_ns,7.272
rfi_slice_sram512,power_mw,58.5456
rfi_slice_sram512,setup_slack_ns,0.11746
rfi_slice_sram512,synth_cells,43583
rfi_slice_sram512,timed_endpoints,32238
rfi_slice_sram512,wire_length_um,3.77702e+06
