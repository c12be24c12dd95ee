name,figure,value
amble_dlm,bench_dropped_frames,0
amble_dlm,bench_frame_cycles,1536
amble_dlm,bench_leveling_latency_cycles,1738
amble_dlm,cell_area_um2,1.12603e+06
amble_dlm,core_area_um2,2.84329e+06
amble_dlm,die_area_um2,2.91833e+06
amble_dlm,excepted_endpoints,352
amble_dlm,exceptions,10
amble_dlm,hold_slack_ns,0.009401
amble_dlm,max_delays_ns,10.8727
amble_dlm,period_ns,7.2727
amble_dlm,power_mw,27.2813
amble_dlm,setup_slack_ns,0.150272
amble_dlm,synth_cells,123209
amble_dlm,timed_endpoints,45487
amble_dlm,wire_length_um,3.80392e+06
amble_dlm_range,bench_dropped_frames,0
amble_dlm_range,bench_frame_cycles,1536
amble_dlm_range,bench_leveling_latency_cycles,1738
amble_dlm_range,cell_area_um2,1.14653e+06
amble_dlm_range,core_area_um2,2.84329e+06
amble_dlm_range,die_area_um2,2.91833e+06
amble_dlm_range,excepted_endpoints,356
amble_dlm_range,exceptions,10
amble_dlm_range,hold_slack_ns,0.012817
amble_dlm_range,max_delays_ns,10.8727
amble_dlm_range,period_ns,7.2727
amble_dlm_range,power_mw,27.3468
amble_dlm_range,setup_slack_ns,0.176343
amble_dlm_range,synth_cells,123853
amble_dlm_range,timed_endpoints,45840
amble_dlm_range,wire_length_um,3.94083e+06
