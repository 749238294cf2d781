name,figure,value
gfpm,bench_client_load_mbps,100012
gfpm,bench_cycles,25357
gfpm,bench_early_idle_frames,0
gfpm,bench_mbist_cycles,1284
gfpm,bench_start_latency_cycles,9
gfpm,bench_unfilled_words,0
gfpm,cell_area_um2,7484.41
gfpm,core_area_um2,21265.8
gfpm,die_area_um2,22581.5
gfpm,excepted_endpoints,316
gfpm,exceptions,13
gfpm,hold_slack_ns,0.007105
gfpm,max_delays_ns,2.889
gfpm,period_ns,0.889
gfpm,power_mw,87.974
gfpm,setup_slack_ns,0.011076
gfpm,synth_cells,43468
gfpm,timed_endpoints,67798
gfpm,wire_length_um,663718
