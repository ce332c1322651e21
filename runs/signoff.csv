name,figure,value
altona_dsr,bench_latency_cycles,560
altona_dsr,bench_px_per_kcycle,4000
altona_dsr,bench_update_cycles,195
altona_dsr,cell_area_um2,7746.38
altona_dsr,core_area_um2,19368.8
altona_dsr,die_area_um2,20622.9
altona_dsr,excepted_endpoints,0
altona_dsr,exceptions,1
altona_dsr,hold_slack_ns,0.006509
altona_dsr,period_ns,1
altona_dsr,power_mw,121.225
altona_dsr,setup_slack_ns,0.106648
altona_dsr,synth_cells,48091
altona_dsr,timed_endpoints,44076
altona_dsr,wire_length_um,296356
altona_dsr8,bench_latency_cycles,560
altona_dsr8,bench_px_per_kcycle,4000
altona_dsr8,bench_update_cycles,197
altona_dsr8,cell_area_um2,8556.32
altona_dsr8,core_area_um2,21818.2
altona_dsr8,die_area_um2,23148.8
altona_dsr8,excepted_endpoints,0
altona_dsr8,exceptions,1
altona_dsr8,hold_slack_ns,0.006683
altona_dsr8,period_ns,1
altona_dsr8,power_mw,139.32
altona_dsr8,setup_slack_ns,0.069514
altona_dsr8,synth_cells,53391
altona_dsr8,timed_endpoints,49076
altona_dsr8,wire_length_um,341477
