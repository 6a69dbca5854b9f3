name,figure,value
wpc,aspect_ratio,1.60004
wpc,bench_capture_triggers,120
wpc,bench_cycles,3324
wpc,bench_latency_cycles,8
wpc,bench_throughput_mbps,577.46
wpc,bench_tracks,7
wpc,bench_traffic_end_ns,403052
wpc,bench_traffic_start_ns,362759
wpc,cell_area_um2,395403
wpc,core_area_um2,6.5303e+06
wpc,die_area_um2,6.5879e+06
wpc,excepted_endpoints,17366
wpc,exceptions,28
wpc,hold_slack_ns,0.040584
wpc,max_delays_ns,12
wpc,period_ns,12.121
wpc,power_mw,118.694
wpc,setup_slack_ns,0.196991
wpc,synth_cells,39773
wpc,throughput_per_track_mbps,82.4943
wpc,timed_endpoints,30519
wpc,wire_length_um,3.18106e+06
wpc8,aspect_ratio,1.59993
wpc8,bench_capture_triggers,120
wpc8,bench_cycles,3208
wpc8,bench_latency_cycles,8
wpc8,bench_throughput_mbps,659.96
wpc8,bench_tracks,8
wpc8,bench_traffic_end_ns,451540
wpc8,bench_traffic_start_ns,412653
wpc8,cell_area_um2,459321
wpc8,core_area_um2,7.45739e+06
wpc8,die_area_um2,7.51894e+06
wpc8,excepted_endpoints,20392
wpc8,exceptions,28
wpc8,hold_slack_ns,0.050529
wpc8,max_delays_ns,12
wpc8,period_ns,12.121
wpc8,power_mw,134.013
wpc8,setup_slack_ns,0.39164
wpc8,synth_cells,45471
wpc8,throughput_per_track_mbps,82.495
wpc8,timed_endpoints,34972
wpc8,wire_length_um,3.75129e+06
