set checkpoint final
set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
run_hook views

# TIMING VIEW
# One corner a session, with that corner's libraries and extraction, so that
# each view carries its own corner's delays.
set corner $::env(VIEW_CORNER)
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name fit_lane_$corner -cell_name fit_lane $::env(RESULTS_DIR)/fit_lane_$corner.lib

# ABSTRACT
# Every layer that the lane uses is blocked over its whole area, so the top level
# routes across it on met5 alone.
if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/fit_lane.lef
}
