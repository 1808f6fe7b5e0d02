name,figure,value
fit_lane,bench_cycles_per_pixel,3.995
fit_lane,bench_cycles_per_pixel_row1,3.789
fit_lane,bench_cycles_per_pixel_row2,3.789
fit_lane,bench_workload_end_ns,181915
fit_lane,bench_workload_start_ns,79695
fit_lane,cell_area_um2,425098
fit_lane,core_area_um2,614750
fit_lane,die_area_um2,633298
fit_lane,excepted_endpoints,0
fit_lane,exceptions,2
fit_lane,hold_slack_ns,0.084559
fit_lane,period_ns,10
fit_lane,power_mw,25.8345
fit_lane,setup_slack_ns,0.143912
fit_lane,synth_cells,32861
fit_lane,timed_endpoints,31916
fit_lane,wire_length_um,1.36054e+06
itof_top,bench_cycles_per_pixel,3.995
itof_top,bench_cycles_per_pixel_row1,3.789
itof_top,bench_cycles_per_pixel_row2,3.789
itof_top,bench_workload_end_ns,181915
itof_top,bench_workload_start_ns,79695
itof_top,cell_area_um2,131086
itof_top,core_area_um2,6.92084e+06
itof_top,die_area_um2,6.9806e+06
itof_top,excepted_endpoints,1386
itof_top,exceptions,14
itof_top,hold_slack_ns,0.050844
itof_top,max_delays_ns,10
itof_top,period_ns,10
itof_top,power_mw,202.717
itof_top,setup_slack_ns,0.347976
itof_top,synth_cells,4735
itof_top,timed_endpoints,14836
itof_top,wire_length_um,2.12434e+06
itof_top-eco1,bench_cycles_per_pixel,3.995
itof_top-eco1,bench_cycles_per_pixel_row1,3.789
itof_top-eco1,bench_cycles_per_pixel_row2,3.789
itof_top-eco1,bench_workload_end_ns,181915
itof_top-eco1,bench_workload_start_ns,79695
itof_top-eco1,cell_area_um2,131281
itof_top-eco1,core_area_um2,6.92084e+06
itof_top-eco1,die_area_um2,6.9806e+06
itof_top-eco1,excepted_endpoints,1386
itof_top-eco1,exceptions,14
itof_top-eco1,hold_slack_ns,0.050854
itof_top-eco1,max_delays_ns,10
itof_top-eco1,period_ns,10
itof_top-eco1,power_mw,202.727
itof_top-eco1,setup_slack_ns,0.337744
itof_top-eco1,synth_cells,4767
itof_top-eco1,timed_endpoints,14836
itof_top-eco1,wire_length_um,2.12701e+06
