name,figure,value
cygnus_ppm,bench_dropped_pulses,0
cygnus_ppm,bench_dropped_samples,0
cygnus_ppm,bench_samples_per_cycle,4
cygnus_ppm,bench_trace_latency_max,9
cygnus_ppm,bench_trace_latency_spread,0
cygnus_ppm,cell_area_um2,242155
cygnus_ppm,core_area_um2,6.45265e+06
cygnus_ppm,die_area_um2,6.45265e+06
cygnus_ppm,excepted_endpoints,376
cygnus_ppm,exceptions,14
cygnus_ppm,hold_slack_ns,0.03511
cygnus_ppm,max_delays_ns,28.333
cygnus_ppm,period_ns,8.333
cygnus_ppm,power_mw,59.2684
cygnus_ppm,setup_slack_ns,0.393535
cygnus_ppm,synth_cells,6938
cygnus_ppm,timed_endpoints,14246
cygnus_ppm,wire_length_um,1.33055e+06
cygnus_ppm_133,bench_dropped_pulses,0
cygnus_ppm_133,bench_dropped_samples,0
cygnus_ppm_133,bench_samples_per_cycle,4
cygnus_ppm_133,bench_trace_latency_max,9
cygnus_ppm_133,bench_trace_latency_spread,0
cygnus_ppm_133,cell_area_um2,251084
cygnus_ppm_133,core_area_um2,6.45265e+06
cygnus_ppm_133,die_area_um2,6.45265e+06
cygnus_ppm_133,excepted_endpoints,408
cygnus_ppm_133,exceptions,14
cygnus_ppm_133,hold_slack_ns,0.04264
cygnus_ppm_133,max_delays_ns,27.5
cygnus_ppm_133,period_ns,7.5
cygnus_ppm_133,power_mw,63.5822
cygnus_ppm_133,setup_slack_ns,0.014572
cygnus_ppm_133,synth_cells,7295
cygnus_ppm_133,timed_endpoints,14558
cygnus_ppm_133,wire_length_um,1.35119e+06
cygnus_ppm_133fix,bench_dropped_pulses,0
cygnus_ppm_133fix,bench_dropped_samples,0
cygnus_ppm_133fix,bench_samples_per_cycle,4
cygnus_ppm_133fix,bench_trace_latency_max,9
cygnus_ppm_133fix,bench_trace_latency_spread,0
cygnus_ppm_133fix,cell_area_um2,262282
cygnus_ppm_133fix,core_area_um2,6.45265e+06
cygnus_ppm_133fix,die_area_um2,6.45265e+06
cygnus_ppm_133fix,excepted_endpoints,480
cygnus_ppm_133fix,exceptions,14
cygnus_ppm_133fix,hold_slack_ns,0.033306
cygnus_ppm_133fix,max_delays_ns,27.5
cygnus_ppm_133fix,period_ns,7.5
cygnus_ppm_133fix,power_mw,40.4666
cygnus_ppm_133fix,setup_slack_ns,0.302698
cygnus_ppm_133fix,synth_cells,8850
cygnus_ppm_133fix,timed_endpoints,16045
cygnus_ppm_133fix,wire_length_um,1.43173e+06
cygnus_ppm_133lp,bench_dropped_pulses,0
cygnus_ppm_133lp,bench_dropped_samples,0
cygnus_ppm_133lp,bench_samples_per_cycle,4
cygnus_ppm_133lp,bench_trace_latency_max,9
cygnus_ppm_133lp,bench_trace_latency_spread,0
cygnus_ppm_133lp,cell_area_um2,229264
cygnus_ppm_133lp,core_area_um2,6.45265e+06
cygnus_ppm_133lp,die_area_um2,6.45265e+06
cygnus_ppm_133lp,excepted_endpoints,408
cygnus_ppm_133lp,exceptions,14
cygnus_ppm_133lp,hold_slack_ns,0.04167
cygnus_ppm_133lp,max_delays_ns,27.5
cygnus_ppm_133lp,period_ns,7.5
cygnus_ppm_133lp,power_mw,38.0909
cygnus_ppm_133lp,setup_slack_ns,0.347242
cygnus_ppm_133lp,synth_cells,7190
cygnus_ppm_133lp,timed_endpoints,14566
cygnus_ppm_133lp,wire_length_um,1.33985e+06
cygnus_ppm_eco,bench_dropped_pulses,0
cygnus_ppm_eco,bench_dropped_samples,0
cygnus_ppm_eco,bench_samples_per_cycle,4
cygnus_ppm_eco,bench_trace_latency_max,9
cygnus_ppm_eco,bench_trace_latency_spread,0
cygnus_ppm_eco,cell_area_um2,248769
cygnus_ppm_eco,core_area_um2,6.45265e+06
cygnus_ppm_eco,die_area_um2,6.45265e+06
cygnus_ppm_eco,excepted_endpoints,376
cygnus_ppm_eco,exceptions,14
cygnus_ppm_eco,hold_slack_ns,0.035108
cygnus_ppm_eco,max_delays_ns,28.333
cygnus_ppm_eco,period_ns,8.333
cygnus_ppm_eco,power_mw,59.616
cygnus_ppm_eco,setup_slack_ns,0.381812
cygnus_ppm_eco,synth_cells,7295
cygnus_ppm_eco,timed_endpoints,14542
cygnus_ppm_eco,wire_length_um,1.37968e+06
ppm_channel,cell_area_um2,296114
ppm_channel,core_area_um2,1.1805e+06
ppm_channel,die_area_um2,1.21386e+06
ppm_channel,excepted_endpoints,0
ppm_channel,exceptions,4
ppm_channel,hold_slack_ns,0.043915
ppm_channel,period_ns,8.333
ppm_channel,power_mw,12.6812
ppm_channel,setup_slack_ns,0.260955
ppm_channel,synth_cells,18481
ppm_channel,timed_endpoints,10650
ppm_channel,wire_length_um,887789
ppm_channel_133,cell_area_um2,298298
ppm_channel_133,core_area_um2,1.1805e+06
ppm_channel_133,die_area_um2,1.21386e+06
ppm_channel_133,excepted_endpoints,0
ppm_channel_133,exceptions,4
ppm_channel_133,hold_slack_ns,0.061692
ppm_channel_133,period_ns,7.5
ppm_channel_133,power_mw,13.3326
ppm_channel_133,setup_slack_ns,0.0835
ppm_channel_133,synth_cells,19036
ppm_channel_133,timed_endpoints,10458
ppm_channel_133,wire_length_um,917221
ppm_channel_133fix,cell_area_um2,289540
ppm_channel_133fix,core_area_um2,1.1805e+06
ppm_channel_133fix,die_area_um2,1.21386e+06
ppm_channel_133fix,excepted_endpoints,0
ppm_channel_133fix,exceptions,4
ppm_channel_133fix,hold_slack_ns,0.034015
ppm_channel_133fix,period_ns,7.5
ppm_channel_133fix,power_mw,8.54764
ppm_channel_133fix,setup_slack_ns,0.024834
ppm_channel_133fix,synth_cells,19807
ppm_channel_133fix,timed_endpoints,10756
ppm_channel_133fix,wire_length_um,956338
ppm_channel_133lp,cell_area_um2,282977
ppm_channel_133lp,core_area_um2,1.1805e+06
ppm_channel_133lp,die_area_um2,1.21386e+06
ppm_channel_133lp,excepted_endpoints,0
ppm_channel_133lp,exceptions,4
ppm_channel_133lp,hold_slack_ns,0.058401
ppm_channel_133lp,period_ns,7.5
ppm_channel_133lp,power_mw,8.13399
ppm_channel_133lp,setup_slack_ns,0.188875
ppm_channel_133lp,synth_cells,19135
ppm_channel_133lp,timed_endpoints,10466
ppm_channel_133lp,wire_length_um,900719
