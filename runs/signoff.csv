name,figure,value
fit_lane,bench_cycles_per_pixel,3.995
fit_lane,bench_cycles_per_pixel_row1,3.789
fit_lane,bench_cycles_per_pixel_row2,3.789
fit_lane,bench_workload_end_ns,181915
fit_lane,bench_workload_start_ns,79695
fit_lane,cell_area_um2,434275
fit_lane,core_area_um2,614750
fit_lane,die_area_um2,633298
fit_lane,excepted_endpoints,0
fit_lane,exceptions,2
fit_lane,hold_slack_ns,0.068101
fit_lane,period_ns,10
fit_lane,power_mw,25.8996
fit_lane,setup_slack_ns,0.20807
fit_lane,synth_cells,32861
fit_lane,timed_endpoints,31918
fit_lane,wire_length_um,1.36872e+06
itof_top,bench_cycles_per_pixel,3.995
itof_top,bench_cycles_per_pixel_row1,3.789
itof_top,bench_cycles_per_pixel_row2,3.789
itof_top,bench_workload_end_ns,181915
itof_top,bench_workload_start_ns,79695
itof_top,cell_area_um2,134854
itof_top,core_area_um2,6.92084e+06
itof_top,die_area_um2,6.9806e+06
itof_top,excepted_endpoints,1386
itof_top,exceptions,14
itof_top,hold_slack_ns,0.051813
itof_top,max_delays_ns,10
itof_top,period_ns,10
itof_top,power_mw,202.537
itof_top,setup_slack_ns,0.188626
itof_top,synth_cells,4768
itof_top,timed_endpoints,14836
itof_top,wire_length_um,2.11727e+06
