name,figure,value
iso_partition,bench_cycles_per_event,16
iso_partition,bench_latency_cycles,31
iso_partition,cell_area_um2,297683
iso_partition,core_area_um2,489875
iso_partition,die_area_um2,490200
iso_partition,excepted_endpoints,0
iso_partition,exceptions,4
iso_partition,hold_slack_ns,0.097542
iso_partition,period_ns,8.889
iso_partition,power_mw,19.493
iso_partition,setup_slack_ns,0.20662
iso_partition,synth_cells,22915
iso_partition,timed_endpoints,22404
iso_partition,wire_length_um,1.55167e+06
iso_partition_l2,bench_cycles_per_event,16
iso_partition_l2,bench_latency_cycles,31
iso_partition_l2,cell_area_um2,150512
iso_partition_l2,core_area_um2,248038
iso_partition_l2,die_area_um2,248064
iso_partition_l2,excepted_endpoints,0
iso_partition_l2,exceptions,4
iso_partition_l2,hold_slack_ns,0.103856
iso_partition_l2,period_ns,8.889
iso_partition_l2,power_mw,11.4006
iso_partition_l2,setup_slack_ns,0.201904
iso_partition_l2,synth_cells,10121
iso_partition_l2,timed_endpoints,14186
iso_partition_l2,wire_length_um,646383
kasama_gmt,bench_cycles_per_event,16
kasama_gmt,bench_latency_cycles,31
kasama_gmt,cell_area_um2,320617
kasama_gmt,core_area_um2,6.87843e+06
kasama_gmt,die_area_um2,6.93656e+06
kasama_gmt,excepted_endpoints,347
kasama_gmt,exceptions,16
kasama_gmt,hold_slack_ns,0.058343
kasama_gmt,max_delays_ns,48.889
kasama_gmt,period_ns,8.889
kasama_gmt,power_mw,227.779
kasama_gmt,setup_slack_ns,0.326757
kasama_gmt,synth_cells,19905
kasama_gmt,timed_endpoints,23625
kasama_gmt,wire_length_um,5.79197e+06
kasama_gmt-eco,bench_cycles_per_event,16
kasama_gmt-eco,bench_latency_cycles,31
kasama_gmt-eco,cell_area_um2,332385
kasama_gmt-eco,core_area_um2,6.87843e+06
kasama_gmt-eco,die_area_um2,6.93656e+06
kasama_gmt-eco,excepted_endpoints,352
kasama_gmt-eco,exceptions,16
kasama_gmt-eco,hold_slack_ns,0.115391
kasama_gmt-eco,max_delays_ns,48.889
kasama_gmt-eco,period_ns,8.889
kasama_gmt-eco,power_mw,226.973
kasama_gmt-eco,setup_slack_ns,0.265587
kasama_gmt-eco,synth_cells,19762
kasama_gmt-eco,timed_endpoints,23587
kasama_gmt-eco,wire_length_um,5.80915e+06
kasama_gmt_l2,bench_cycles_per_event,16
kasama_gmt_l2,bench_latency_cycles,31
kasama_gmt_l2,cell_area_um2,247280
kasama_gmt_l2,core_area_um2,5.84533e+06
kasama_gmt_l2,die_area_um2,5.89893e+06
kasama_gmt_l2,excepted_endpoints,347
kasama_gmt_l2,exceptions,16
kasama_gmt_l2,hold_slack_ns,0.060772
kasama_gmt_l2,max_delays_ns,48.889
kasama_gmt_l2,period_ns,8.889
kasama_gmt_l2,power_mw,190.025
kasama_gmt_l2,setup_slack_ns,0.347736
kasama_gmt_l2,synth_cells,11192
kasama_gmt_l2,timed_endpoints,23321
kasama_gmt_l2,wire_length_um,5.05756e+06
