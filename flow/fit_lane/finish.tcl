set checkpoint $::env(LANE_LAST_STAGE)
set corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
run_hook finish

# FINAL DATABASE
save_checkpoint final
write_verilog $::env(RESULTS_DIR)/final.v
