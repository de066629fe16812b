name,figure,value
ouse_hrc,bench_busy_end_ns,350726
ouse_hrc,bench_busy_start_ns,45940.4
ouse_hrc,bench_idle_end_ns,150276
ouse_hrc,bench_idle_start_ns,130276
ouse_hrc,bench_latency_excess_cycles,28.83
ouse_hrc,bench_latency_margin_cycles,3.78
ouse_hrc,bench_pixels_per_cycle,4
ouse_hrc,cell_area_um2,1.45375e+06
ouse_hrc,core_area_um2,5.80289e+06
ouse_hrc,die_area_um2,5.993e+06
ouse_hrc,excepted_endpoints,260
ouse_hrc,exceptions,15
ouse_hrc,hold_slack_ns,0.087367
ouse_hrc,max_delays_ns,7.843
ouse_hrc,period_ns,7.843
ouse_hrc,power_mw,117.789
ouse_hrc,setup_slack_ns,0.395309
ouse_hrc,synth_cells,70389
ouse_hrc,timed_endpoints,48786
ouse_hrc,wire_length_um,6.16946e+06
ouse_hrc_final,bench_busy_end_ns,350726
ouse_hrc_final,bench_busy_start_ns,45940.4
ouse_hrc_final,bench_idle_end_ns,150276
ouse_hrc_final,bench_idle_start_ns,130276
ouse_hrc_final,bench_latency_excess_cycles,28.83
ouse_hrc_final,bench_latency_margin_cycles,3.78
ouse_hrc_final,bench_pixels_per_cycle,4
ouse_hrc_final,cell_area_um2,1.54165e+06
ouse_hrc_final,core_area_um2,5.80289e+06
ouse_hrc_final,die_area_um2,5.993e+06
ouse_hrc_final,excepted_endpoints,260
ouse_hrc_final,exceptions,15
ouse_hrc_final,hold_slack_ns,0.051867
ouse_hrc_final,max_delays_ns,7.843
ouse_hrc_final,period_ns,7.843
ouse_hrc_final,power_mw,125.002
ouse_hrc_final,setup_slack_ns,0.213918
ouse_hrc_final,synth_cells,74808
ouse_hrc_final,timed_endpoints,51134
ouse_hrc_final,wire_length_um,6.81378e+06
ouse_hrc_metal,bench_busy_end_ns,350726
ouse_hrc_metal,bench_busy_start_ns,45940.4
ouse_hrc_metal,bench_idle_end_ns,216855
ouse_hrc_metal,bench_idle_start_ns,196855
ouse_hrc_metal,bench_latency_excess_cycles,28.83
ouse_hrc_metal,bench_latency_margin_cycles,3.78
ouse_hrc_metal,bench_pixels_per_cycle,4
ouse_hrc_metal,cell_area_um2,1.54165e+06
ouse_hrc_metal,core_area_um2,5.80289e+06
ouse_hrc_metal,die_area_um2,5.993e+06
ouse_hrc_metal,excepted_endpoints,260
ouse_hrc_metal,exceptions,15
ouse_hrc_metal,hold_slack_ns,0.052071
ouse_hrc_metal,max_delays_ns,7.843
ouse_hrc_metal,period_ns,7.843
ouse_hrc_metal,power_mw,125.013
ouse_hrc_metal,setup_slack_ns,0.213041
ouse_hrc_metal,synth_cells,74717
ouse_hrc_metal,timed_endpoints,51149
ouse_hrc_metal,wire_length_um,6.82428e+06
