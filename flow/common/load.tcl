# LIBRARIES
# From the clock tree on, a stage names both corners before this file is sourced,
# so that hold is repaired at the fast corner, where it binds.
if {[info exists corners]} {
    define_corners slow fast
    foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_FAST_LIBS)] {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
}

# DESIGN
# A stage starts from the checkpoint named before this file is sourced, the first
# one from the netlist.
if {[info exists checkpoint]} {
    read_db $::env(RESULTS_DIR)/$checkpoint.odb
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}

# CONSTRAINTS
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

proc save_checkpoint {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}

# Extra steps of the installed router stand in tools/hooks, one file a stage.
proc run_hook {name} {
    set hook $::env(HOOKS_DIR)/$name.tcl
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

proc report_stage {name} {
    set reports $::env(REPORTS_DIR)
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/$name\_setup.rpt
    report_checks -path_delay min -group_path_count 5 > $reports/$name\_hold.rpt
    report_design_area > $reports/$name\_area.rpt
    report_worst_slack -max > $reports/$name\_slack.rpt
    report_worst_slack -min >> $reports/$name\_slack.rpt
    report_tns >> $reports/$name\_slack.rpt
}

# Worst and total negative slack of every corner, setup and hold, in ns.
proc report_corners {name} {
    set report [open $::env(REPORTS_DIR)/$name\_corners.rpt w]
    puts $report [format "%-8s %-6s %9s %9s" corner check worst tns]
    foreach scene [sta::scenes] {
        foreach {side check} {max setup min hold} {
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
            set line [format "%-8s %-6s %9.3f %9.3f" [$scene name] $check $worst $total]
            puts $report $line
            utl::report $line
        }
    }
    close $report
}
