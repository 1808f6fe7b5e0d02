set checkpoint stitch
source $::env(FLOW_DIR)/common/load.tcl
run_hook place

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# This also builds the buffer tree of scan_en, which reaches every flop.
estimate_parasitics -placement
repair_design

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density 0.65
estimate_parasitics -placement
repair_design

# SPARES
source $::env(FLOW_DIR)/common/spares.tcl
insert_spares 0.0

# TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
lock_spares

# PLACED TIMING
estimate_parasitics -placement
report_stage place
run_hook place_reports

save_checkpoint place
