name,figure,value
altona_dsr,bench_latency_cycles,560
altona_dsr,bench_px_per_kcycle,4000
altona_dsr,bench_update_cycles,195
altona_dsr,cell_area_um2,7532
altona_dsr,core_area_um2,19368.8
altona_dsr,die_area_um2,20622.9
altona_dsr,excepted_endpoints,0
altona_dsr,exceptions,2
altona_dsr,hold_slack_ns,0.004386
altona_dsr,period_ns,1
altona_dsr,power_mw,121.033
altona_dsr,setup_slack_ns,0.116212
altona_dsr,synth_cells,47019
altona_dsr,timed_endpoints,34310
altona_dsr,wire_length_um,287153
