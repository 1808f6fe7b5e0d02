set checkpoint function_eco
set corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/itof_top/function_eco_cone.tcl
source $::env(ECO_CONE)
run_hook function_eco_timing

set_routing_layers -signal met1-met5 -clock met3-met5
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ROUTED TIMING OF THE CONE
# The cone is repaired once more on the stage's own extraction, since its
# routed wires read up to 0.6 ns slower than the global route's estimate.
read_spef -corner slow $::env(RESULTS_DIR)/function_eco_ss_100C_1v60.spef
read_spef -corner fast $::env(RESULTS_DIR)/function_eco_ff_n40C_1v95.spef
set_propagated_clock [all_clocks]
report_cone_paths routed $eco_roots
report_corners function_eco_routed

# The first round's list of new cells tells them from the start database's.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}
set new_insts {}
set channel [open $reports/function_eco_cells.rpt]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
        utl::error FLW 420 "new cell [lindex $line 0] is not in the database"
    }
    lappend new_insts $inst
    dict unset start_cells [lindex $line 0]
}
close $channel
remove_fillers
repair_cone $new_insts
report_cone_paths timing $eco_roots
report_corners function_eco_timing

# ECO ROUTE
eco_route function_eco_timing

save_checkpoint function_eco_timing
write_new_cells $start_cells $reports/function_eco_timing_cells.rpt
