name,figure,value
ouse_hrc,bench_busy_end_ns,350726
ouse_hrc,bench_busy_start_ns,45940.4
ouse_hrc,bench_idle_end_ns,150276
ouse_hrc,bench_idle_start_ns,130276
ouse_hrc,bench_latency_excess_cycles,28.83
ouse_hrc,bench_latency_margin_cycles,3.78
ouse_hrc,bench_pixels_per_cycle,4
ouse_hrc,cell_area_um2,1.43554e+06
ouse_hrc,core_area_um2,5.80289e+06
ouse_hrc,die_area_um2,5.993e+06
ouse_hrc,excepted_endpoints,260
ouse_hrc,exceptions,15
ouse_hrc,hold_slack_ns,0.084883
ouse_hrc,max_delays_ns,7.843
ouse_hrc,period_ns,7.843
ouse_hrc,power_mw,116.56
ouse_hrc,setup_slack_ns,0.649699
ouse_hrc,synth_cells,70389
ouse_hrc,timed_endpoints,48786
ouse_hrc,wire_length_um,6.32675e+06
