set checkpoint place
set corners {slow fast}
source $::env(FLOW_DIR)/common/load.tcl
run_hook cts

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK TREE
# The lane may spend 2.0 ns of the 6.0 ns insertion cap, so the tree runs on
# the thick met3 and met4 with strong clock buffers, and its skew is bounded
# so that the builder does not trade it for slack. Inverters, larger clusters
# or a looser skew bound gave no shorter tree here.
source $::env(FLOW_DIR)/common/clock.tcl
set gates [upsize_clock_gates]
detailed_placement
set_wire_rc -clock -layers {met3 met4}
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_slew 0.22 \
    -max_skew 0.15
set_propagated_clock [all_clocks]
keep_clock_gates $gates
report_cts -out_file $::env(REPORTS_DIR)/cts_tree.rpt

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which
# the constraints can only find once the tree stands.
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
report_clock_latency -clock clk > $::env(REPORTS_DIR)/cts_latency.rpt
report_clock_skew -clock clk >> $::env(REPORTS_DIR)/cts_latency.rpt
report_stage cts
report_corners cts

save_checkpoint cts
