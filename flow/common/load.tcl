# LIBRARIES
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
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
