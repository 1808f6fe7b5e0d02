name,figure,value
fit_lane,bench_cycles_per_pixel,3.995
fit_lane,bench_cycles_per_pixel_row1,3.789
fit_lane,bench_cycles_per_pixel_row2,3.789
fit_lane,bench_workload_end_ns,181915
fit_lane,bench_workload_start_ns,79695
fit_lane,cell_area_um2,410733
fit_lane,core_area_um2,618331
fit_lane,die_area_um2,636230
fit_lane,excepted_endpoints,0
fit_lane,exceptions,2
fit_lane,hold_slack_ns,0.08195
fit_lane,period_ns,10
fit_lane,power_mw,20.6231
fit_lane,setup_slack_ns,0.182437
fit_lane,synth_cells,33277
fit_lane,timed_endpoints,31228
fit_lane,wire_length_um,1.29736e+06
itof_top,bench_cycles_per_pixel,3.995
itof_top,bench_cycles_per_pixel_row1,3.789
itof_top,bench_cycles_per_pixel_row2,3.789
itof_top,bench_workload_end_ns,181915
itof_top,bench_workload_start_ns,79695
itof_top,cell_area_um2,131033
itof_top,core_area_um2,6.92084e+06
itof_top,die_area_um2,6.9806e+06
itof_top,excepted_endpoints,1386
itof_top,exceptions,14
itof_top,hold_slack_ns,0.110087
itof_top,max_delays_ns,10
itof_top,period_ns,10
itof_top,power_mw,98.6808
itof_top,setup_slack_ns,0.234064
itof_top,synth_cells,4733
itof_top,timed_endpoints,14838
itof_top,wire_length_um,2.16405e+06
