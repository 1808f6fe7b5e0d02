set checkpoint final
set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
run_hook views

# TIMING VIEW
# One corner a session. The lanes and the SRAMs are timed by their own views,
# and the SRAM's typical view stands in at every corner, as in sign-off.
set corner $::env(VIEW_CORNER)
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name itof_top_$corner -cell_name itof_top $::env(VIEW_DIR)/itof_top_$corner.lib

# ABSTRACT
# The top fills met1 to met5 over its whole core, so the abstract blocks every
# layer over the whole outline, as the lane's does.
if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/itof_top.lef
}
