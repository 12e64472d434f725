name,figure,value
rmsc,bench_latency_cycles,10324
rmsc,bench_passes,3
rmsc,bench_pixels_per_clock,0.996594
rmsc,cell_area_um2,13123.7
rmsc,core_area_um2,102060
rmsc,die_area_um2,104878
rmsc,excepted_endpoints,12
rmsc,exceptions,10
rmsc,hold_slack_ns,0.008743
rmsc,latency_slack_cycles,1
rmsc,max_delays_ns,3.125
rmsc,period_ns,1.04167
rmsc,power_mw,123.441
rmsc,setup_slack_ns,0.105883
rmsc,synth_cells,85917
rmsc,timed_endpoints,67273
rmsc,wire_length_um,771478
rmsc_1100,bench_latency_cycles,10324
rmsc_1100,bench_passes,3
rmsc_1100,bench_pixels_per_clock,0.996594
rmsc_1100,cell_area_um2,13174.1
rmsc_1100,core_area_um2,102060
rmsc_1100,die_area_um2,104878
rmsc_1100,excepted_endpoints,12
rmsc_1100,exceptions,10
rmsc_1100,hold_slack_ns,0.00756
rmsc_1100,latency_slack_cycles,1
rmsc_1100,max_delays_ns,2.727
rmsc_1100,period_ns,0.909
rmsc_1100,power_mw,132.856
rmsc_1100,setup_slack_ns,0.008513
rmsc_1100,synth_cells,85917
rmsc_1100,timed_endpoints,67273
rmsc_1100,touched_share,0.0268821
rmsc_1100,wire_length_um,772380
rmsc_compact,bench_latency_cycles,10324
rmsc_compact,bench_passes,3
rmsc_compact,bench_pixels_per_clock,0.996594
rmsc_compact,cell_area_um2,13214.1
rmsc_compact,core_area_um2,76187.4
rmsc_compact,die_area_um2,78624.7
rmsc_compact,excepted_endpoints,12
rmsc_compact,exceptions,10
rmsc_compact,hold_slack_ns,0.007854
rmsc_compact,latency_slack_cycles,1
rmsc_compact,max_delays_ns,3
rmsc_compact,period_ns,1
rmsc_compact,power_mw,125.883
rmsc_compact,setup_slack_ns,0.102306
rmsc_compact,synth_cells,85917
rmsc_compact,timed_endpoints,67271
rmsc_compact,wire_length_um,735630
rmsc_eco,bench_latency_cycles,10324
rmsc_eco,bench_passes,3
rmsc_eco,bench_pixels_per_clock,0.996594
rmsc_eco,cell_area_um2,13162.2
rmsc_eco,core_area_um2,102060
rmsc_eco,die_area_um2,104878
rmsc_eco,excepted_endpoints,12
rmsc_eco,exceptions,10
rmsc_eco,hold_slack_ns,0.007569
rmsc_eco,latency_slack_cycles,1
rmsc_eco,max_delays_ns,3
rmsc_eco,period_ns,1
rmsc_eco,power_mw,126.12
rmsc_eco,setup_slack_ns,0.064213
rmsc_eco,synth_cells,85917
rmsc_eco,timed_endpoints,67273
rmsc_eco,touched_share,0.00631605
rmsc_eco,wire_length_um,772010
rmsc_metal,bench_latency_cycles,10324
rmsc_metal,bench_passes,3
rmsc_metal,bench_pixels_per_clock,0.996594
rmsc_metal,cell_area_um2,13255.9
rmsc_metal,core_area_um2,102060
rmsc_metal,die_area_um2,104878
rmsc_metal,excepted_endpoints,12
rmsc_metal,exceptions,10
rmsc_metal,hold_slack_ns,0.007569
rmsc_metal,latency_slack_cycles,1
rmsc_metal,max_delays_ns,3
rmsc_metal,period_ns,1
rmsc_metal,power_mw,126.127
rmsc_metal,setup_slack_ns,0.064213
rmsc_metal,synth_cells,85849
rmsc_metal,timed_endpoints,67273
rmsc_metal,wire_length_um,772823
rmsc_p4,bench_latency_cycles,12390
rmsc_p4,bench_passes,4
rmsc_p4,bench_pixels_per_clock,0.996594
rmsc_p4,cell_area_um2,1431.51
rmsc_p4,core_area_um2,129860
rmsc_p4,die_area_um2,133036
rmsc_p4,excepted_endpoints,10
rmsc_p4,exceptions,10
rmsc_p4,hold_slack_ns,0.014226
rmsc_p4,latency_slack_cycles,1
rmsc_p4,max_delays_ns,3
rmsc_p4,period_ns,1
rmsc_p4,power_mw,159.388
rmsc_p4,setup_slack_ns,0.047219
rmsc_p4,synth_cells,7743
rmsc_p4,timed_endpoints,10368
rmsc_p4,wire_length_um,117843
rmsc_p4_pass,bench_latency_cycles,12390
rmsc_p4_pass,bench_passes,4
rmsc_p4_pass,bench_pixels_per_clock,0.996594
rmsc_p4_pass,cell_area_um2,4061.97
rmsc_p4_pass,core_area_um2,25507.8
rmsc_p4_pass,die_area_um2,25888.5
rmsc_p4_pass,excepted_endpoints,0
rmsc_p4_pass,exceptions,2
rmsc_p4_pass,hold_slack_ns,0.013704
rmsc_p4_pass,period_ns,1
rmsc_p4_pass,power_mw,34.101
rmsc_p4_pass,setup_slack_ns,0.060653
rmsc_p4_pass,synth_cells,26559
rmsc_p4_pass,timed_endpoints,19640
rmsc_p4_pass,wire_length_um,229837
rmsc_spare,bench_latency_cycles,10324
rmsc_spare,bench_passes,3
rmsc_spare,bench_pixels_per_clock,0.996594
rmsc_spare,cell_area_um2,13255.9
rmsc_spare,core_area_um2,102060
rmsc_spare,die_area_um2,104878
rmsc_spare,excepted_endpoints,12
rmsc_spare,exceptions,10
rmsc_spare,hold_slack_ns,0.007569
rmsc_spare,latency_slack_cycles,1
rmsc_spare,max_delays_ns,3
rmsc_spare,period_ns,1
rmsc_spare,power_mw,126.127
rmsc_spare,setup_slack_ns,0.064213
rmsc_spare,synth_cells,85917
rmsc_spare,timed_endpoints,67273
rmsc_spare,touched_share,0.00997465
rmsc_spare,wire_length_um,772555
