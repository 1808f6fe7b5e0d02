set checkpoint stitch
source $::env(FLOW_DIR)/common/load.tcl
run_hook place

# PORT BUFFERS
# Every switching port gets a buffer of its own beside its pin, so that no
# register or gate meets the outside directly. The clock ports have their
# root buffers from the clock tree.
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement

# The annealer stretches a few nets past their slew limit, so they are
# repaired once more behind it.
estimate_parasitics -placement
repair_design

# SETUP
# The reset nets cross the whole die from the west edge, and only timing
# repair gives them a tree shallow enough for recovery.
repair_timing -setup
detailed_placement
check_placement

# PLACED TIMING
estimate_parasitics -placement
report_stage place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/place_electrical.rpt
report_worst_slack -max -digits 3
report_tns -digits 3

save_checkpoint place
