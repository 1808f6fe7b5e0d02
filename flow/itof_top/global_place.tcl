set checkpoint pdn
source $::env(FLOW_DIR)/common/load.tcl
run_hook global_place

# ROUTING LAYERS
set_routing_layers -signal met1-met5 -clock met3-met5

# GLOBAL PLACEMENT
# The top logic is small beside its core, so a moderate target density keeps
# each unit close to the pins and macros it serves.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.55

save_checkpoint global_place
