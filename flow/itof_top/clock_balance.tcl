set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/eco.tcl
run_hook clock_eco

set_routing_layers -signal met1-met5 -clock met3-met5
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTED TAP ARRIVALS
# The taps were balanced on placement estimates, and the routed tree at the
# slow corner's maximum RC spread their mean arrivals over 0.58 ns. Each tap is
# measured again on the routed database's own extraction at that corner.
read_spef $::env(RESULTS_DIR)/${checkpoint}_ss_100C_1v60.spef
set_propagated_clock [all_clocks]
set taps {}
foreach inst [$block getInsts] {
    if {[string match clk_tap_* [$inst getName]]} {
        lappend taps [$inst getName]
    }
}
set lane_view [lsearch -inline $::env(ADDITIONAL_LIBS) *fit_lane*]
set sinks [tap_sinks $taps $lane_view]
set arrivals [tap_arrivals $sinks extracted]

# The delay buffers in front of a tap, nearest first, each with its own delay.
proc delay_chain {tap} {
    set chain {}
    set inst [[ord::get_db_block] findInst $tap]
    while {1} {
        set driver ""
        foreach pin [[[$inst findITerm A] getNet] getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![string match clk_delay* [$driver getName]]} {
            return $chain
        }
        set name [$driver getName]
        set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        lappend chain [list $driver $delay]
        set inst $driver
    }
}

# TARGET
# The target is the earliest arrival that every tap can reach by losing its
# delay buffers, so late taps lose buffers and early ones gain them.
set target 0.0
foreach tap $taps {
    set chains($tap) [delay_chain $tap]
    set lowest [dict get $arrivals $tap]
    foreach entry $chains($tap) {
        set lowest [expr {$lowest - [lindex $entry 1]}]
    }
    set target [expr {max($target, $lowest)}]
}
set steps {}
foreach tap $taps {
    foreach entry $chains($tap) {
        if {[[[lindex $entry 0] getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_2"} {
            lappend steps [lindex $entry 1]
        }
    }
}
set step [expr {[llength $steps] ? [tcl::mathop::+ {*}$steps] / [llength $steps] : 0.2}]
utl::report [format "taps: %d, mean arrivals %.3f to %.3f ns, target %.3f ns, buffer step %.3f ns" \
    [llength $taps] [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $target $step]

# EDITS
# A late tap loses its longest delay buffers first, a removed buffer's loads
# joining its input net, and any tap still early gains small buffers in front
# of it, beside it.
remove_fillers
global_route -start_incremental
set touched {}
set removed 0
set added 0
foreach tap $taps {
    set arrival [dict get $arrivals $tap]
    foreach entry [lsort -real -decreasing -index 1 $chains($tap)] {
        if {$arrival <= $target + $step / 2} break
        lassign $entry buffer delay
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm X] getNet]
        foreach pin [$output getITerms] {
            set load [$pin getInst]
            if {$load eq $buffer} continue
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $pin disconnect
            $pin connect $input
            $load setDoNotTouch $kept
        }
        $buffer setDoNotTouch 0
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        lappend touched [$input getName]
        set arrival [expr {$arrival - $delay}]
        incr removed
    }
    while {$arrival < $target - $step / 2} {
        set inst [$block findInst $tap]
        set box [$inst getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        $inst setDoNotTouch 0
        set delay [insert_buffer -load_pins [get_pins $tap/A] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
            -location $location -buffer_name clk_eco_delay -net_name clk_eco_delay]
        $inst setDoNotTouch 1
        set delay_inst [$block findInst [get_full_name $delay]]
        $delay_inst setDoNotTouch 1
        foreach pin {A X} {
            lappend touched [[[$delay_inst findITerm $pin] getNet] getName]
        }
        set arrival [expr {$arrival + $step}]
        incr added
    }
    dict set arrivals $tap $arrival
}
dict for {tap arrival} $arrivals {
    utl::report [format "%-24s expected mean %.3f ns" $tap $arrival]
}
utl::report [format "delay buffers removed %d, added %d; expected mean arrivals %.3f to %.3f ns" $removed $added \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]

# Only the new buffers move: every other cell is locked while they are
# legalized, since a moved cell would leave its routed wires behind.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clk_eco_delay* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# ECO ROUTE
eco_route $eco_result

save_checkpoint $eco_result
