name,figure,value
gso_stream,bench_accepted_beats_per_kcycle,4000
gso_stream,bench_vertex_latency_cycles,10
gso_stream,cell_area_um2,6603.28
gso_stream,core_area_um2,16046.2
gso_stream,die_area_um2,16605.9
gso_stream,excepted_endpoints,232
gso_stream,exceptions,8
gso_stream,hold_slack_ns,-0.020661
gso_stream,max_delays_ns,0.943
gso_stream,period_ns,0.943
gso_stream,power_mw,43.1833
gso_stream,setup_slack_ns,0.005181
gso_stream,synth_cells,39999
gso_stream,timed_endpoints,37360
gso_stream,wire_length_um,301785
gso_top,bench_accepted_beats_per_kcycle,4000
gso_top,bench_vertex_latency_cycles,10
gso_top,cell_area_um2,5201.59
gso_top,core_area_um2,95714.7
gso_top,die_area_um2,97063.1
gso_top,excepted_endpoints,92
gso_top,exceptions,10
gso_top,hold_slack_ns,0.004713
gso_top,max_delays_ns,0.943
gso_top,period_ns,0.943
gso_top,power_mw,212.205
gso_top,setup_slack_ns,-0.01634
gso_top,synth_cells,22573
gso_top,timed_endpoints,34384
gso_top,wire_length_um,642930
