name,figure,value
ouse_hrc,bench_busy_end_ns,350726
ouse_hrc,bench_busy_start_ns,45940.4
ouse_hrc,bench_idle_end_ns,150276
ouse_hrc,bench_idle_start_ns,130276
ouse_hrc,bench_latency_excess_cycles,28.83
ouse_hrc,bench_latency_margin_cycles,3.78
ouse_hrc,bench_pixels_per_cycle,4
ouse_hrc,cell_area_um2,1.40497e+06
ouse_hrc,core_area_um2,5.80289e+06
ouse_hrc,die_area_um2,5.993e+06
ouse_hrc,excepted_endpoints,260
ouse_hrc,exceptions,15
ouse_hrc,hold_slack_ns,0.05341
ouse_hrc,max_delays_ns,7.843
ouse_hrc,period_ns,7.843
ouse_hrc,power_mw,97.1537
ouse_hrc,setup_slack_ns,0.761735
ouse_hrc,synth_cells,63782
ouse_hrc,timed_endpoints,49152
ouse_hrc,wire_length_um,5.93693e+06
ouse_hrc_final,bench_busy_end_ns,350726
ouse_hrc_final,bench_busy_start_ns,45940.4
ouse_hrc_final,bench_idle_end_ns,150276
ouse_hrc_final,bench_idle_start_ns,130276
ouse_hrc_final,bench_latency_excess_cycles,28.83
ouse_hrc_final,bench_latency_margin_cycles,3.78
ouse_hrc_final,bench_pixels_per_cycle,4
ouse_hrc_final,cell_area_um2,1.48682e+06
ouse_hrc_final,core_area_um2,5.80289e+06
ouse_hrc_final,die_area_um2,5.993e+06
ouse_hrc_final,excepted_endpoints,260
ouse_hrc_final,exceptions,15
ouse_hrc_final,hold_slack_ns,0.059581
ouse_hrc_final,max_delays_ns,7.843
ouse_hrc_final,period_ns,7.843
ouse_hrc_final,power_mw,102.284
ouse_hrc_final,setup_slack_ns,0.706991
ouse_hrc_final,synth_cells,67979
ouse_hrc_final,timed_endpoints,51500
ouse_hrc_final,wire_length_um,6.45563e+06
ouse_hrc_metal,bench_busy_end_ns,350726
ouse_hrc_metal,bench_busy_start_ns,45940.4
ouse_hrc_metal,bench_idle_end_ns,216855
ouse_hrc_metal,bench_idle_start_ns,196855
ouse_hrc_metal,bench_latency_excess_cycles,28.83
ouse_hrc_metal,bench_latency_margin_cycles,3.78
ouse_hrc_metal,bench_pixels_per_cycle,4
ouse_hrc_metal,cell_area_um2,1.48682e+06
ouse_hrc_metal,core_area_um2,5.80289e+06
ouse_hrc_metal,die_area_um2,5.993e+06
ouse_hrc_metal,excepted_endpoints,260
ouse_hrc_metal,exceptions,15
ouse_hrc_metal,hold_slack_ns,0.05955
ouse_hrc_metal,max_delays_ns,7.843
ouse_hrc_metal,period_ns,7.843
ouse_hrc_metal,power_mw,102.298
ouse_hrc_metal,setup_slack_ns,0.706626
ouse_hrc_metal,synth_cells,67972
ouse_hrc_metal,timed_endpoints,51515
ouse_hrc_metal,wire_length_um,6.46678e+06
