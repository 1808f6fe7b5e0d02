set checkpoint place
source $::env(FLOW_DIR)/common/load.tcl
run_hook views

# TIMING VIEW
# The lane is placed but not routed, and its clock is still ideal, so the arcs are
# estimates until the views are written again from the routed lane.
set corner $::env(VIEW_CORNER)
estimate_parasitics -placement
write_timing_model -library_name fit_lane_$corner -cell_name fit_lane $::env(RESULTS_DIR)/fit_lane_$corner.lib

# ABSTRACT
# Every layer that the lane uses is blocked over its whole area, so the top level
# routes across it on met5 alone.
if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/fit_lane.lef
}
