# Clock gates come from synthesis at the smallest drive. Each gate drives a
# subtree of its own, and at drive 1 the lane's tree came out 0.45 ns longer,
# so every gate goes to drive 4 before the tree is built.
proc upsize_clock_gates {} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
            $inst swapMaster $master
            lappend gates $inst
        }
    }
    utl::report "clock gates at drive 4: [llength $gates]"
    return $gates
}

# Timing repair would size the gates down again once the tree stands.
proc keep_clock_gates {gates} {
    foreach gate $gates {
        $gate setDoNotTouch 1
    }
}

# Insertion delay inside a hardened block at one of its clock pins, from the
# block's own timing view (kind min or max), interpolated at the pin's slew.
proc block_clock_insertion {lib_file pin kind slew} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set arc [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$start < 0 || $arc < 0} {
        return 0.0
    }
    regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1} {incr i} {
        if {$slew <= [lindex $index $i]} break
    }
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Clock pins of a clock by group: the hardened blocks, the SRAMs and the top's
# own registers. The clock gates' latches are left out.
proc clock_pin_groups {clock} {
    set blocks {}
    set macros {}
    set registers {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_property [get_property $pin instance] ref_name]
        if {$cell eq "fit_lane"} {
            lappend blocks $pin
        } elseif {[string match sky130_sram_* $cell]} {
            lappend macros $pin
        } elseif {![string match *__sdlclkp_* $cell]} {
            lappend registers $pin
        }
    }
    list $blocks $macros $registers
}

# Late clock arrival at each group of clk's clock pins, the lanes' registers
# counted through the insertion that the lane's own view gives, and the skew
# over all groups together. In a session with one corner loaded this is that
# corner's latency.
proc report_clock_groups {file block_view} {
    lassign [clock_pin_groups clk] blocks macros registers
    set pins_late [lmap pin $blocks { get_property $pin arrival_max_rise }]
    set regs_early {}
    set regs_late {}
    foreach pin $blocks arrival $pins_late {
        set slew [get_property $pin slew_max_rise]
        set name [get_property [get_property $pin liberty_port] name]
        lappend regs_early [expr {$arrival + [block_clock_insertion $block_view $name min $slew]}]
        lappend regs_late [expr {$arrival + [block_clock_insertion $block_view $name max $slew]}]
    }
    set macros_late [lmap pin $macros { get_property $pin arrival_max_rise }]
    set top_late [lmap pin $registers { get_property $pin arrival_max_rise }]

    set report [open $file w]
    puts $report [format "%-10s %6s %8s %8s %8s" group pins first last skew]
    set firsts {}
    set lasts {}
    foreach {group first_list last_list} [list \
        lane_pins $pins_late $pins_late \
        lane_regs $regs_early $regs_late \
        srams $macros_late $macros_late \
        top_regs $top_late $top_late] {
        if {[llength $first_list] == 0} continue
        set first [tcl::mathfunc::min {*}$first_list]
        set last [tcl::mathfunc::max {*}$last_list]
        puts $report [format "%-10s %6d %8.3f %8.3f %8.3f" $group [llength $first_list] $first $last [expr {$last - $first}]]
        if {$group ne "lane_pins"} {
            lappend firsts $first
            lappend lasts $last
        }
    }
    set first [tcl::mathfunc::min {*}$firsts]
    set last [tcl::mathfunc::max {*}$lasts]
    puts $report [format "%-10s %6s %8.3f %8.3f %8.3f" flat "" $first $last [expr {$last - $first}]]
    close $report
}

# TAPS OF A DESIGNED TRUNK
# Walks up the clock network from a sink through buffers and clock gates to
# the tap that feeds it.
proc tap_above {iterm taps} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[lsearch -exact $taps [$driver getName]] >= 0} {
            return [$driver getName]
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

# The registers and SRAM clock pins below each tap, each with the insertion
# that follows the pin. That is the mean of the block view's own insertion for
# a hardened block and nothing for the others.
proc tap_sinks {taps block_view} {
    set block [ord::get_db_block]
    set sinks [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
        set port [get_property [get_property $pin liberty_port] name]
        set tap [tap_above [$inst findITerm $port] $taps]
        if {$tap eq ""} continue
        set inside 0.0
        if {[[$inst getMaster] isBlock] && ![string match sky130_sram_* [[$inst getMaster] getName]]} {
            set slew [get_property $pin slew_max_rise]
            set inside [expr {([block_clock_insertion $block_view $port min $slew] \
                + [block_clock_insertion $block_view $port max $slew]) / 2.0}]
        }
        dict lappend sinks $tap [list $pin $inside]
    }
    return $sinks
}

proc tap_arrivals {sinks parasitics} {
    if {$parasitics ne "extracted"} {
        estimate_parasitics -$parasitics
    }
    set result [dict create]
    dict for {tap entries} $sinks {
        set sum 0.0
        foreach entry $entries {
            lassign $entry pin inside
            set sum [expr {$sum + [get_property $pin arrival_max_rise] + $inside}]
        }
        dict set result $tap [expr {$sum / [llength $entries]}]
    }
    return $result
}

# Puts delay buffers in front of every tap whose sinks see the clock earlier,
# on average, than those of the latest tap, until it is within half a buffer
# of it. Gaps over 0.8 ns take clock delay cells first, which keeps the chains
# short in the crowded dispatcher band. The target stays that of the first look, so that a tap pushed past it
# by one buffer does not raise it for the rest.
proc balance_taps {taps block_view parasitics} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step 0.16
    set sinks [tap_sinks $taps $block_view]
    set arrivals [tap_arrivals $sinks $parasitics]
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    set delays 0
    for {set round 1} {$round <= 16} {incr round} {
        set early [dict filter $arrivals script {tap arrival} { expr {$arrival < $target - $step / 2} }]
        if {[dict size $early] == 0} break
        foreach tap [dict keys $early] {
            set inst [$block findInst $tap]
            set box [$inst getBBox]
            set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            set cell sky130_fd_sc_hd__clkbuf_2
            if {[dict get $arrivals $tap] < $target - 0.8} {
                set cell sky130_fd_sc_hd__clkdlybuf4s50_1
            }
            $inst setDoNotTouch 0
            set delay [insert_buffer -load_pins [get_pins $tap/A] -buffer_cell $cell \
                -location $location -buffer_name clk_delay -net_name clk_delay]
            $inst setDoNotTouch 1
            [$block findInst [get_full_name $delay]] setDoNotTouch 1
            incr delays
        }
        set arrivals [tap_arrivals $sinks $parasitics]
    }
    dict for {tap arrival} $arrivals {
        utl::report [format "%-24s %5d sinks, mean %.3f ns" $tap [llength [dict get $sinks $tap]] $arrival]
    }
    utl::report [format "taps balanced to %.3f ns with %d delay buffers" $target $delays]
}
