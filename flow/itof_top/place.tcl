set checkpoint stitch
source $::env(FLOW_DIR)/common/load.tcl
run_hook place

# BUFFERS OF GLOBAL PLACEMENT
# Timing-driven global placement leaves buffers of its own, which strung the
# clk reset across the die through some 25 stages and missed recovery by up to
# 1.5 ns. They are removed, and repair builds the trees from the placed loads.
remove_buffers

# PORT BUFFERS
# Every switching port gets a buffer of its own beside its pin, so that no
# register or gate meets the outside directly. The clock ports have their
# root buffers from the clock tree.
buffer_ports -inputs -outputs

# TIE CELLS
# Synthesis gives one tie cell to every register whose input is held, and the
# reset synchronizers and the control block sit apart, so each load gets a
# tie cell of its own beside it.
set tie_library [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
foreach port {HI LO} {
    repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/$port
}

# REPAIR
estimate_parasitics -placement
repair_design

# SPARES
# Inserted after the buffers and tie cells are rebuilt, since neither step
# would leave a spare's buffer or tie cell in place.
source $::env(FLOW_DIR)/common/spares.tcl
insert_spares 4.0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement

# The annealer stretches a few nets past their slew limit, so they are
# repaired once more behind it.
estimate_parasitics -placement
repair_design

# SETUP
# The reset nets cross the whole die from the west edge, and only timing
# repair gives them a tree shallow enough for recovery. Their routes detour
# round the spare groups and the macros, and global route read them 1.0 to
# 3.7 ns slower than placement did. The result bus from the far lane to the
# collector's credit counter meets timing with 1.7 ns to spare, yet must stay
# within the lane's 6.5 ns output budget, which the top's view does not hold.
# Setup is therefore repaired with 2.5 ns in hand.
repair_timing -setup -setup_margin 2.5
detailed_placement
check_placement
lock_spares

# PLACED TIMING
estimate_parasitics -placement
report_stage place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/place_electrical.rpt
report_worst_slack -max -digits 3
report_tns -digits 3

save_checkpoint place
