set checkpoint hold_eco
set corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/eco.tcl
run_hook drv_eco

set_routing_layers -signal met1-met5 -clock met3-met5
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SLEW AND LOAD ON THE EXTRACTION
# The hold eco checks its own buffers' nets on the router's estimate, which
# read a port buffer's load to a hold buffer 25% under its extraction, so
# slew and load are repaired once more on the hold eco's extraction.
read_spef -corner slow $::env(RESULTS_DIR)/${checkpoint}_ss_100C_1v60.spef
read_spef -corner fast $::env(RESULTS_DIR)/${checkpoint}_ff_n40C_1v95.spef
set_propagated_clock [all_clocks]
remove_fillers
set changed [routed_repair {repair_design -slew_margin 10 -cap_margin 10}]
utl::report "slew and load repair on the extraction: $changed cells added or resized"

# ECO ROUTE
eco_route drv_eco

save_checkpoint drv_eco
