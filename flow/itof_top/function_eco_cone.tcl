# Setup and hold at both corners of the paths into the changed registers.
proc report_cone_paths {name roots} {
    set pins {}
    foreach root $roots {
        lassign $root register pin
        lappend pins [get_pins "[string map {\\ \\\\ [ \\[ ] \\]} $register]/$pin"]
    }
    set report [open $::env(REPORTS_DIR)/function_eco_$name.rpt w]
    foreach {side check} {max setup min hold} {
        foreach corner {slow fast} {
            set worst 1e9
            foreach pin $pins {
                set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
                if {$path ne ""} {
                    set worst [expr {min($worst, [get_property $path slack])}]
                }
            }
            set line [format "cone %-5s %-4s worst %8.3f ns" $check $corner $worst]
            puts $report $line
            utl::report $line
        }
    }
    close $report
    report_checks -through [lindex $pins end] -path_delay max -corner slow -format full_clock_expanded \
        > $::env(REPORTS_DIR)/function_eco_${name}_path.rpt
    foreach pin $pins {
        report_checks -to $pin -path_delay max -corner slow -format end >> $::env(REPORTS_DIR)/function_eco_${name}_path.rpt
        report_checks -to $pin -path_delay min -corner fast -format end >> $::env(REPORTS_DIR)/function_eco_${name}_path.rpt
    }
}

# Resizes and buffers the new cells and their nets alone, to the stage's
# setup margin: every other cell and net is held while the repair runs.
proc repair_cone {new_insts} {
    set block [ord::get_db_block]
    set cone_nets [dict create]
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set cone_nets [$net getName] 1
            }
        }
    }
    set held_insts {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_insts $inst] < 0 && ![[$inst getMaster] isFiller]} {
            lappend held_insts [$inst getName]
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![dict exists $cone_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
            lappend held_nets [$net getName]
        }
    }
    set_dont_touch [get_cells $held_insts]
    set_dont_touch [get_nets $held_nets]
    set changed [routed_repair {repair_design -slew_margin 20 -cap_margin 20}]
    utl::report "cone slew and load repair: $changed cells added or resized"
    set changed [routed_repair {repair_timing -setup -setup_margin 0.4 -skip_last_gasp}]
    utl::report "cone setup repair: $changed cells added or resized"
    unset_dont_touch [get_cells $held_insts]
    unset_dont_touch [get_nets $held_nets]
}

# Writes the cells that the start database lacks, fillers aside.
proc write_new_cells {start_cells file} {
    set report [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
            puts $report "[$inst getName] [[$inst getMaster] getName]"
        }
    }
    close $report
}
