set checkpoint place
set corners {slow fast}
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/clock.tcl
run_hook cts

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_wire_rc -clock -layers {met3 met4}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [expr {[[$block getDieArea] xMax] / double($dbu)}]
set clock_net [[$block findBTerm clk] getNet]
set tree_cells {}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Splits clock pins, each given as {iterm x y}, in halves across the longer
# side of their box until a group holds at most size pins within a box of at
# most span um half-perimeter.
proc split_pins {pins size span} {
    if {[llength $pins] == 0} {
        return {}
    }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $size && $width + $height <= $span} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $pins]
    set half [expr {[llength $sorted] / 2}]
    concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_pins [lrange $sorted $half end] $size $span]
}

proc group_center {pins} {
    set count [llength $pins]
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 2 }]] / $count}]
    list $x $y
}

proc place_cell {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] \
        [expr {round($y * $::dbu) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Moves the pins of a group onto the net that the output of a cell drives,
# which gets a name of its own, since a netlist reader refuses a net and an
# instance of one name.
proc drive_group {inst output pins} {
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_net]
        [$inst findITerm $output] connect $net
    }
    $net setSigType CLOCK
    foreach pin $pins {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
    }
}

proc clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend pins [list $iterm {*}[pin_center $iterm]]
        }
    }
    return $pins
}

# Cells of the tree that stand at a point, clock input left open.
proc new_cell {cell name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
    place_cell $inst $x $y
    lappend ::tree_cells $inst
    return $inst
}

proc input_pin {inst} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK]
    }
    return $iterm
}

# LEAVES
# A leaf buffer drives up to 32 registers within 150 um. Registers behind a
# clock gate are grouped gate by gate.
set leaf_size 32
set leaf_span 150.0
set leaf_count 0
proc leaf_buffers {pins {cell sky130_fd_sc_hd__buf_12}} {
    set leaves {}
    foreach group [split_pins $pins $::leaf_size $::leaf_span] {
        lassign [group_center $group] x y
        set leaf [new_cell $cell clk_leaf_[incr ::leaf_count] $x $y]
        drive_group $leaf X $group
        lappend leaves [list [input_pin $leaf] $x $y]
    }
    return $leaves
}

# TREE
# The tree's form is a choice of the build (LANE_TREE): gate copies beside
# every leaf under a star of feeds, or gates at the root of their groups
# under a tree of inverters.
source $::env(FLOW_DIR)/fit_lane/tree_$::env(LANE_TREE).tcl

# BALANCE
# Each gate, stand-in and leaf has a few forms: its sizes, each alone or
# behind a small buffer, in rising delay. The forms are tried in turn on all
# cells that are early, and a cell keeps a form that brings its registers
# later but no later than the latest register of the tree as built, within
# 0.2 ns of slew. The gates and stand-ins are set first, the leaves then
# close the rest.
set ladders {
    {sdlclkp_4 sdlclkp_2 sdlclkp_1}
    {buf_12 buf_8 clkbuf_16 buf_6 clkbuf_8 buf_4 clkbuf_4 buf_2 clkbuf_2 clkbuf_1}
}
proc cell_forms {cell} {
    set name [string map {sky130_fd_sc_hd__ ""} [[$cell getMaster] getName]]
    foreach ladder $::ladders {
        if {[lsearch $ladder $name] >= 0} {
            set forms {}
            foreach delayed {0 1} {
                foreach size $ladder {
                    lappend forms [list sky130_fd_sc_hd__$size $delayed]
                }
            }
            return $forms
        }
    }
}

proc registers_below {inst} {
    set pins {}
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set output [$cell findITerm X]
        if {$output eq "NULL"} {
            set output [$cell findITerm GCLK]
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            if {[regexp {__(clk)?buf_} [[$load getMaster] getName]]} {
                lappend queue $load
            } else {
                lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc register_timing {pins} {
    set latest 0.0
    set slew 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    list $latest $slew
}

# A small buffer in front of a cell, between it and the net that fed it.
set delay_count 0
proc add_delay {cell} {
    set input [input_pin $cell]
    set location [$cell getLocation]
    set x [expr {[lindex $location 0] / double($::dbu)}]
    set y [expr {[lindex $location 1] / double($::dbu)}]
    set delay [new_cell sky130_fd_sc_hd__clkbuf_1 clk_delay_[incr ::delay_count] $x $y]
    [$delay findITerm A] connect [$input getNet]
    drive_group $delay X [list [list $input $x $y]]
    dict set ::delays $cell $delay
}

proc remove_delay {cell} {
    set delay [dict get $::delays $cell]
    set input [input_pin $cell]
    set delay_net [$input getNet]
    $input disconnect
    $input connect [[$delay findITerm A] getNet]
    set ::tree_cells [lsearch -all -inline -not -exact $::tree_cells $delay]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    dict unset ::delays $cell
}

set delays [dict create]
proc set_form {cell form} {
    lassign $form size delayed
    if {[[$cell getMaster] getName] ne $size} {
        $cell swapMaster [[ord::get_db] findMaster $size]
    }
    if {$delayed && ![dict exists $::delays $cell]} {
        add_delay $cell
    } elseif {!$delayed && [dict exists $::delays $cell]} {
        remove_delay $cell
    }
}

proc balance_cells {cells target} {
    set below [dict create]
    set chosen [dict create]
    foreach cell $cells {
        dict set below $cell [registers_below $cell]
        dict set chosen $cell 0
        set_form $cell [lindex [cell_forms $cell] 0]
    }
    estimate_parasitics -placement
    set timing [dict map {cell pins} $below { register_timing $pins }]
    for {set index 1} {$index < 20} {incr index} {
        set trials {}
        dict for {cell entry} $timing {
            set form [lindex [cell_forms $cell] $index]
            if {$form ne "" && [lindex $entry 0] < $target - 0.03} {
                set_form $cell $form
                lappend trials $cell
            }
        }
        estimate_parasitics -placement
        foreach cell $trials {
            lassign [register_timing [dict get $below $cell]] latest slew
            if {$latest <= $target && $slew <= 0.2 && $latest > [lindex [dict get $timing $cell] 0]} {
                dict set chosen $cell $index
            } else {
                set_form $cell [lindex [cell_forms $cell] [dict get $chosen $cell]]
            }
        }
        estimate_parasitics -placement
        set timing [dict map {cell pins} $below { register_timing $pins }]
    }

    # Steps taken together can push a neighbour past the target: those cells
    # go back to their first form.
    set late 0
    dict for {cell entry} $timing {
        if {[lindex $entry 0] > $target + 0.01} {
            set_form $cell [lindex [cell_forms $cell] 0]
            incr late
        }
    }
    estimate_parasitics -placement
    utl::report "balanced [llength $cells] cells, $late set back"
}

proc latest_register {} {
    set latest 0.0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

set upper {}
set leaves {}
foreach cell $tree_cells {
    if {[string match clk_plain_* [$cell getName]]} {
        lappend upper $cell
    } elseif {[string match clk_leaf_* [$cell getName]]} {
        lappend leaves $cell
    }
}
estimate_parasitics -placement
set target [latest_register]
if {$leaves_first} {
    balance_cells $leaves $target
    balance_cells [concat $gates $upper] $target
} else {
    balance_cells [concat $gates $upper] $target
    balance_cells $leaves $target
}
utl::report [format "clock tree balanced to %.3f ns with %d delay buffers" $target [dict size $delays]]
detailed_placement

foreach cell $tree_cells {
    $cell setDoNotTouch 1
}
keep_clock_gates $gates

set tree [open $::env(REPORTS_DIR)/cts_tree.rpt w]
foreach level {root trunk feed centre quadrant branch tap plain leaf delay} {
    puts $tree [format "%-8s %5d" $level [llength [lsearch -all -glob [lmap cell $tree_cells { $cell getName }] clk_${level}*]]]
}
puts $tree [format "%-8s %5d" gates [llength $gates]]
close $tree

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which
# the constraints can only find once the tree stands.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# CLOCK AND TIMING REPORTS
estimate_parasitics -placement
report_clock_latency -clock clk > $::env(REPORTS_DIR)/cts_latency.rpt
report_clock_skew -clock clk >> $::env(REPORTS_DIR)/cts_latency.rpt
report_stage cts
report_corners cts

save_checkpoint cts
