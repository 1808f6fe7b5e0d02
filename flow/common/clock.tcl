# Clock gates come from synthesis at the smallest drive. Each gate drives a
# subtree of its own, and at drive 1 it costs the gated registers about
# 0.3 ns of insertion, so every gate goes to drive 4 before the tree is built.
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
