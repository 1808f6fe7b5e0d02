set checkpoint clock_eco3
set corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/eco.tcl
run_hook hold_eco

set_routing_layers -signal met1-met5 -clock met3-met5
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
if {![info exists ::hold_repair_options]} {
    set ::hold_repair_options {}
}

# ROUTED TIMING
# Hold is repaired here only, on the routed database's own extraction of the
# balanced tree, maximum RC at the slow corner and minimum at the fast one.
read_spef -corner slow $::env(RESULTS_DIR)/${checkpoint}_ss_100C_1v60.spef
read_spef -corner fast $::env(RESULTS_DIR)/${checkpoint}_ff_n40C_1v95.spef
set_propagated_clock [all_clocks]
report_corners hold_eco_before

# SLEW AND LOAD, SETUP, HOLD, THEN SLEW AND LOAD AGAIN
# Routed nets can come out over their slew or load limit where global route
# read them within it, so these are repaired first on the extraction. The
# hold buffers' own nets are not extracted yet, so slew and load are checked
# on the router's estimate once they stand. The drv eco then repairs what the
# extraction still finds. Hold is repaired to 0.05 ns where it misses that,
# and no further: the hook names the router's option for that where it is
# needed (hold_repair_options).
# Setup is repaired on the extraction first, since global route timed the
# taps as the tree stage had balanced them on placement estimates: in one
# build a collector path from the capture gate's tap into a band tap's far
# leaf read -0.54 ns here and had not been repaired at global route. It aims
# at 0.15 ns, as global route does: flat timing counts the stream ports from
# the mean arrival of every register, the lanes' too, and read result_ready
# into the collector 0.08 to 0.14 ns worse than this view (run record 18).
remove_fillers
set changed [routed_repair {repair_design -slew_margin 10 -cap_margin 10}]
utl::report "slew and load repair on the extraction: $changed cells added or resized"
set changed [routed_repair {repair_timing -setup -setup_margin 0.15 -skip_last_gasp -skip_buffer_removal}]
utl::report "setup repair: $changed cells added or resized"
set changed [routed_repair {repair_timing -hold -hold_margin 0.05 {*}$::hold_repair_options -skip_pin_swap -skip_gate_cloning}]
utl::report "hold repair: $changed cells added or resized"
estimate_parasitics -global_routing
set changed [routed_repair {repair_design -slew_margin 20 -cap_margin 20}]
utl::report "slew and load repair: $changed cells added or resized"

# ECO ROUTE
eco_route hold_eco

save_checkpoint hold_eco
