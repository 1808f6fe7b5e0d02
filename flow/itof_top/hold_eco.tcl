set checkpoint clock_eco2
set corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
run_hook hold_eco

set_routing_layers -signal met1-met5 -clock met3-met5
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Runs a repair on the routed database. Only the cells that it adds or resizes
# may move while they are legalized, since a moved cell would leave its routed
# wires behind, and the wires of every net on them are taken out for the
# router. Returns the number of such cells.
proc routed_repair {command} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getMaster]
    }
    global_route -start_incremental
    uplevel #0 $command
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    foreach inst $changed {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    return [llength $changed]
}

# ROUTED TIMING
# The rebalanced tree moves the clock under paths that were repaired for hold
# at global route, so hold is repaired again on the routed database's own
# extraction, maximum RC at the slow corner and minimum at the fast one.
read_spef -corner slow $::env(RESULTS_DIR)/${checkpoint}_ss_100C_1v60.spef
read_spef -corner fast $::env(RESULTS_DIR)/${checkpoint}_ff_n40C_1v95.spef
set_propagated_clock [all_clocks]
report_corners hold_eco_before

# SLEW AND LOAD, HOLD, THEN SLEW AND LOAD AGAIN
# Routed nets can come out over their slew or load limit where global route
# read them within it, so these are repaired first on the extraction. The
# hold buffers' own nets are not extracted yet, so slew and load are checked
# on the router's estimate once they stand.
remove_fillers
set changed [routed_repair {repair_design -slew_margin 10 -cap_margin 10}]
utl::report "slew and load repair on the extraction: $changed cells added or resized"
set changed [routed_repair {repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_gate_cloning}]
utl::report "hold repair: $changed cells added or resized"
estimate_parasitics -global_routing
set changed [routed_repair {repair_design -slew_margin 20 -cap_margin 20}]
utl::report "slew and load repair: $changed cells added or resized"

# ECO ROUTE
# Metal fill is taken out and put back, so that it does not stand in the way
# of the new wires.
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
detailed_route \
    -bottom_routing_layer met1 \
    -top_routing_layer met5 \
    -output_drc $::env(REPORTS_DIR)/hold_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/hold_eco_antenna.rpt
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
density_fill -rules $::env(FILL_RULES)
global_connect
check_placement

save_checkpoint hold_eco
