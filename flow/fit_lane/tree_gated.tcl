# CLOCK GATES
# Each gate stands at the root of its own registers and drives up to two of
# their leaves within 150 um. A gate with more leaves is copied for each
# further pair, because one gate cell drives only about 35 fF within the
# clock slew. The copies share the gate's enable and test enable, so they
# keep its function, but a copy's latch may power up apart from the gate's.
set gates [upsize_clock_gates]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set copies {}
foreach gate $gates {
    set index 0
    foreach pair [split_pins [leaf_buffers [clock_pins [[$gate findITerm GCLK] getNet]]] 2 $leaf_span] {
        set driver $gate
        if {$index > 0} {
            set driver [odb::dbInst_create $block $gate_master [$gate getName]_copy$index]
            [$driver findITerm CLK] connect $clock_net
            foreach pin {GATE SCE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            lappend copies $driver
        }
        place_cell $driver {*}[group_center $pair]
        drive_group $driver GCLK $pair
        incr index
    }
}
set gates [concat $gates $copies]
utl::report "clock gates with copies: [llength $gates]"

# PLAIN REGISTERS
# Registers without a gate are clocked every cycle, so their leaves and
# stand-ins are small. A stand-in keeps them at the gates' depth.
set registers {}
foreach pin [clock_pins $clock_net] {
    if {![string match *__sdlclkp_* [[[[lindex $pin 0] getInst] getMaster] getName]]} {
        lappend registers $pin
    }
}
set index 0
foreach leaf [leaf_buffers $registers sky130_fd_sc_hd__clkbuf_8] {
    set stand_in [new_cell sky130_fd_sc_hd__clkbuf_1 clk_plain_[incr index] {*}[lrange $leaf 1 2]]
    [$stand_in findITerm A] connect $clock_net
    drive_group $stand_in X [list $leaf]
}
utl::report "leaf buffers: $leaf_count, plain registers: [llength $registers]"

# INVERTER TREE
# The gates and stand-ins are quartered by count three times, across the
# longer side of each box, into 64 groups of 10 or 11 loads. A tap at each
# group's centre drives the group, a branch inverter at the centre of each
# sixteenth drives its four taps, and four inverters at the lane's centre,
# one a quadrant, drive the quadrant's four branches. The root inverter
# beside the pin drives the centre. Every inverter above the taps so drives
# four loads.
# Squares of the lane split between taps of up to 20 loads had spread the
# taps over 0.21 ns, since their inverters drove one to four taps of 10 to
# 20 loads.
proc halves {pins} {
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

proc quarters {pins} {
    set result {}
    foreach half [halves $pins] {
        lappend result {*}[halves $half]
    }
    return $result
}

set levels {branch tap}
proc inverter_tree {pins level} {
    set name [lindex $::levels $level]
    set cell [new_cell sky130_fd_sc_hd__clkinv_16 clk_${name}_[incr ::count($name)] {*}[group_center $pins]]
    if {$level < [llength $::levels] - 1} {
        set pins [lmap quarter [quarters $pins] { inverter_tree $quarter [expr {$level + 1}] }]
    }
    drive_group $cell Y $pins
    list [$cell findITerm A] {*}[group_center $pins]
}

array set count {branch 0 tap 0}
set centre [expr {$die / 2.0}]
set trunk {}
set index 0
foreach quadrant [quarters [clock_pins $clock_net]] {
    set branches [lmap quarter [quarters $quadrant] { inverter_tree $quarter 0 }]
    set cell [new_cell sky130_fd_sc_hd__clkinv_16 clk_centre_[incr index] $centre $centre]
    drive_group $cell Y $branches
    lappend trunk [list [$cell findITerm A] $centre $centre]
}
utl::report "taps: $count(tap), branch inverters: $count(branch), centre inverters: $index"

set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root [new_cell sky130_fd_sc_hd__clkinv_16 clk_root $pin_x [expr {$die - 12.0}]]
[$root findITerm A] connect $clock_net
drive_group $root Y $trunk

global_connect
detailed_placement
set_propagated_clock [all_clocks]

# TAP SIZES
# A tap's delay follows the length of its net, 80 to 270 um, so each tap
# takes the size that brings its loads nearest the latest tap at full size,
# within the 0.2 ns clock slew.
estimate_parasitics -placement
set taps {}
foreach cell $tree_cells {
    if {[string match clk_tap_* [$cell getName]]} {
        lappend taps $cell
    }
}
proc tap_timing {tap} {
    set latest 0.0
    set slew 0.0
    foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    list $latest $slew
}
set tap_target 0.0
foreach tap $taps {
    set tap_target [expr {max($tap_target, [lindex [tap_timing $tap] 0])}]
}
foreach tap $taps {
    set best sky130_fd_sc_hd__clkinv_16
    set best_distance 1e9
    foreach size {clkinv_1 clkinv_2 clkinv_4 clkinv_8 clkinv_16} {
        $tap swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
        lassign [tap_timing $tap] latest slew
        if {$slew <= 0.2 && abs($latest - $tap_target) < $best_distance} {
            set best sky130_fd_sc_hd__$size
            set best_distance [expr {abs($latest - $tap_target)}]
        }
    }
    $tap swapMaster [[ord::get_db] findMaster $best]
}
set arrivals [lmap tap $taps { lindex [tap_timing $tap] 0 }]
utl::report [format "taps sized to %.3f ns: %.3f to %.3f ns" $tap_target \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
detailed_placement

# Delay below a gate toggles only while the gate is open, so the leaves are
# balanced before the gates and stand-ins.
set leaves_first 1
