name,figure,value
ouse_hrc,bench_busy_end_ns,350726
ouse_hrc,bench_busy_start_ns,45940.4
ouse_hrc,bench_idle_end_ns,150308
ouse_hrc,bench_idle_start_ns,130308
ouse_hrc,bench_pixels_per_cycle,4
ouse_hrc,cell_area_um2,1.28745e+06
ouse_hrc,core_area_um2,5.43981e+06
ouse_hrc,die_area_um2,5.62428e+06
ouse_hrc,excepted_endpoints,260
ouse_hrc,exceptions,15
ouse_hrc,hold_slack_ns,0.020619
ouse_hrc,max_delays_ns,7.843
ouse_hrc,period_ns,7.843
ouse_hrc,power_mw,91.8693
ouse_hrc,setup_slack_ns,0.351999
ouse_hrc,synth_cells,64792
ouse_hrc,timed_endpoints,43174
ouse_hrc,wire_length_um,5.57004e+06
