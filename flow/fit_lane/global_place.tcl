set checkpoint pdn
source $::env(FLOW_DIR)/common/load.tcl
run_hook global_place

# ROUTING LAYERS
set_routing_layers -signal met1-met4 -clock met3-met4

# GLOBAL PLACEMENT
# This first placement serves the scan stitch, so it looks at wire length alone.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density 0.65

save_checkpoint global_place
