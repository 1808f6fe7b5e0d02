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

# Routes what an eco left unrouted, with its own router and antenna reports,
# and fills the layout again. Metal fill is taken out first, so that it does
# not stand in the way of the new wires.
proc eco_route {name {top_layer met5}} {
    set block [ord::get_db_block]
    foreach fill [$block getFills] {
        odb::dbFill_destroy $fill
    }
    detailed_route \
        -bottom_routing_layer met1 \
        -top_routing_layer $top_layer \
        -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/${name}_antenna.rpt
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    density_fill -rules $::env(FILL_RULES)
    global_connect
    check_placement
}
