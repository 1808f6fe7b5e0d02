set clock_tree_built 1
set corners {slow fast}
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
# measured again on the routed database's own extraction at that corner, and
# hold between taps on the fast corner's.
read_spef -corner slow $::env(RESULTS_DIR)/${checkpoint}_ss_100C_1v60.spef
read_spef -corner fast $::env(RESULTS_DIR)/${checkpoint}_ff_n40C_1v95.spef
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

# The delay cells in front of a tap, nearest first, each with its own delay.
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
        if {$driver eq "" || ![regexp {^clk_(eco_)?delay} [$driver getName]]} {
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
# delay cells, so late taps lose cells and early ones gain them.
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
set ratios {}
foreach tap $taps {
    foreach entry $chains($tap) {
        lassign $entry cell delay
        if {[[$cell getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_2"} {
            lappend steps $delay
            set name [$cell getName]
            set fast [expr {[get_property [get_pins $name/X] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
            lappend ratios [expr {$fast / $delay}]
        }
    }
}
set step [expr {[llength $steps] ? [tcl::mathop::+ {*}$steps] / [llength $steps] : 0.2}]
set ratio [expr {[llength $ratios] ? [tcl::mathop::+ {*}$ratios] / [llength $ratios] : 0.36}]
utl::report [format "taps: %d, mean arrivals %.3f to %.3f ns, target %.3f ns, buffer step %.3f ns, fast to slow %.2f" \
    [llength $taps] [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
    $target $step $ratio]

# HOLD BETWEEN TAPS
# Each tap may come up to 0.15 ns earlier than the target. The offsets are
# chosen to leave the fewest ends between taps under 0.06 ns of hold at the
# fast corner, where an earlier capture tap adds to an end's slack and an
# earlier launch tap takes from it, both scaled by the fast corner's share of
# a delay cell's delay. A tap's offset stays 0.25 ns under the setup slack of
# its own ends, which covers flat timing's 0.16 ns less than the top's view.
# The lanes' taps keep the target, since the lanes' input budgets count from
# it. Ends inside one tap and input ports keep their slack.
set hold_aim 0.06
set offset_limit 0.15
set tap_of [dict create]
dict for {tap entries} $sinks {
    foreach entry $entries {
        set inst [get_property [lindex $entry 0] instance]
        dict set tap_of [get_full_name $inst] $tap
    }
}
proc end_tap {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $::tap_of $name]} {
        return [dict get $::tap_of $name]
    }
    return ""
}

set hold_paths {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 20000 -endpoint_path_count 2 -slack_max 0.3] {
    set from [end_tap [get_property $path startpoint]]
    set to [end_tap [get_property $path endpoint]]
    if {$from eq $to || $from eq "" || $to eq ""} continue
    lappend hold_paths [list $from $to [get_property $path slack]]
}
foreach tap $taps {
    set setup($tap) 1.0
    set paths_of($tap) {}
}
set index 0
foreach entry $hold_paths {
    lassign $entry from to
    foreach tap [list $from $to] {
        if {$tap ne "port"} {
            lappend paths_of($tap) $index
        }
    }
    incr index
}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 1.0] {
    set to [end_tap [get_property $path endpoint]]
    if {$to ne "" && $to ne "port"} {
        set setup($to) [expr {min($setup($to), [get_property $path slack])}]
    }
}

# Shift of each tap at ss if it goes from where it is to the target less its
# offset, and the ends under the aim that a tap's paths then leave.
set shift(port) 0.0
foreach tap $taps {
    set offset($tap) 0.0
    set shift($tap) [expr {$target - [dict get $arrivals $tap]}]
}
proc ends_under {tap} {
    set count 0
    foreach index $::paths_of($tap) {
        lassign [lindex $::hold_paths $index] from to slack
        if {$slack - $::ratio * ($::shift($to) - $::shift($from)) < $::hold_aim} {
            incr count
        }
    }
    return $count
}
for {set sweep 0} {$sweep < 4} {incr sweep} {
    foreach tap $taps {
        if {[string match clk_tap_u_lane* $tap] || [llength $paths_of($tap)] == 0} continue
        set limit [expr {min($offset_limit, max(0.0, $setup($tap) - 0.25))}]
        set best $offset($tap)
        set best_count 1e9
        for {set step_index 0} {$step_index <= 15} {incr step_index} {
            set trial [expr {$step_index * 0.01}]
            if {$trial > $limit + 1e-9} break
            set shift($tap) [expr {$target - $trial - [dict get $arrivals $tap]}]
            set count [ends_under $tap]
            if {$count < $best_count} {
                set best $trial
                set best_count $count
            }
        }
        set offset($tap) $best
        set shift($tap) [expr {$target - $best - [dict get $arrivals $tap]}]
    }
}
set under 0
set before 0
set index 0
foreach entry $hold_paths {
    lassign $entry from to slack
    if {$slack < $hold_aim} {
        incr before
    }
    if {$slack - $ratio * ($shift($to) - $shift($from)) < $hold_aim} {
        incr under
    }
}
set wanted [dict create]
foreach tap $taps {
    dict set wanted $tap [expr {$target - $offset($tap)}]
    if {$offset($tap) > 0.0} {
        utl::report [format "%-24s %.2f ns early, setup %+.3f ns" $tap $offset($tap) $setup($tap)]
    }
}
utl::report [format "hold paths between taps: %d, under %.2f ns at ff %d now, %d expected" \
    [llength $hold_paths] $hold_aim $before $under]

# COARSE EDITS
# A late tap loses its longest delay cells first, a removed cell's loads
# joining its input net, and any tap still early gains clkbuf_2 cells in front
# of it, beside it.
remove_fillers
global_route -start_incremental
set touched {}
set changed {}
set removed 0
set added 0
foreach tap $taps {
    set arrival [dict get $arrivals $tap]
    set aim [dict get $wanted $tap]
    foreach entry [lsort -real -decreasing -index 1 $chains($tap)] {
        if {$arrival <= $aim + $step / 2} break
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
    while {$arrival < $aim - $step / 2} {
        set inst [$block findInst $tap]
        set box [$inst getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        $inst setDoNotTouch 0
        set delay [insert_buffer -load_pins [get_pins $tap/A] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
            -location $location -buffer_name clk_eco_delay -net_name clk_eco_delay]
        $inst setDoNotTouch 1
        set delay_inst [$block findInst [get_full_name $delay]]
        $delay_inst setDoNotTouch 1
        lappend changed $delay_inst
        set arrival [expr {$arrival + $step}]
        incr added
    }
    dict set arrivals $tap $arrival
}

# FINE EDITS
# A delay cell's size moves its tap by 0.02 to 0.06 ns, which a cell more or
# less cannot. Each cell of a tap's chain, nearest the tap first, takes the
# size that brings the tap nearest its aim, measured at the tap's input.
set sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set resized 0
foreach tap $taps {
    set aim [dict get $wanted $tap]
    set input [get_pins $tap/A]
    set start [get_property $input arrival_max_rise]
    set base [dict get $arrivals $tap]
    foreach entry [delay_chain $tap] {
        set cell [lindex $entry 0]
        $cell setDoNotTouch 0
        set original [[$cell getMaster] getName]
        set best $original
        set best_error [expr {abs($base + [get_property $input arrival_max_rise] - $start - $aim)}]
        foreach size $sizes {
            if {$size eq $original} continue
            $cell swapMaster [[ord::get_db] findMaster $size]
            set error [expr {abs($base + [get_property $input arrival_max_rise] - $start - $aim)}]
            if {$error < $best_error - 0.002} {
                set best $size
                set best_error $error
            }
        }
        $cell swapMaster [[ord::get_db] findMaster $best]
        $cell setDoNotTouch 1
        if {$best ne $original} {
            lappend changed $cell
            incr resized
        }
    }
    dict set arrivals $tap [expr {$base + [get_property $input arrival_max_rise] - $start}]
}
foreach cell [lsort -unique $changed] {
    foreach pin {A X} {
        lappend touched [[[$cell findITerm $pin] getNet] getName]
    }
}
dict for {tap arrival} $arrivals {
    utl::report [format "%-24s aim %.3f, expected mean %.3f ns" $tap [dict get $wanted $tap] $arrival]
}
set errors [lmap tap $taps { expr {[dict get $arrivals $tap] - [dict get $wanted $tap]} }]
utl::report [format "delay cells removed %d, added %d, resized %d; expected mean arrivals %.3f to %.3f ns, %+.3f to %+.3f ns from the aims" \
    $removed $added $resized [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]

# Only the new and resized cells move: every other cell is locked while they
# are legalized, since a moved cell would leave its routed wires behind.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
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
