set checkpoint place
set corners {slow fast}
source $::env(FLOW_DIR)/common/load.tcl
run_hook cts

set_routing_layers -signal met1-met5 -clock met3-met5
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK TREES
# clk runs from the west pin along the dispatcher band to the four lanes, the
# sixteen SRAM clock pins and the top's own registers. The builder counts each
# lane's own insertion from its timing view, so the top's registers come out
# balanced to the lane pin arrival plus that insertion. pclk gets its own small
# tree in the west corridor.
set_wire_rc -clock -layers {met4 met5}
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_slew 0.22 \
  -max_skew 0.2
set_propagated_clock [all_clocks]
report_cts -out_file $::env(REPORTS_DIR)/cts_tree.rpt

# PORT BUDGETS
set clock_tree_built 1
read_sdc $::env(SDC_FILE)

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# CLOCK AND TIMING REPORTS
estimate_parasitics -placement
set latency $::env(REPORTS_DIR)/cts_latency.rpt
report_clock_latency -clock clk > $latency
report_clock_skew -clock clk >> $latency
report_checks -path_delay min -format full_clock -to [get_pins -of_objects [get_cells -filter "ref_name == fit_lane"] -filter "name == clk"] >> $latency
report_stage cts
report_corners cts

save_checkpoint cts
