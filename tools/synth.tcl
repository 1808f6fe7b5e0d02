set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, since the first Liberty sets the units, and the
# macros' views last.
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI} -per_port

# SOURCES
set options [list -top $design]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# REGISTERS
# Sign-off pairs registers by name with the RTL, so none may be joined, dropped
# as constant or stored inverted. Instantiated clock gates stay as written.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {*}$::env(RESET_PORTS)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# CLOCK GATING
# Enables of two bits or more become clock gates, which saves the enable
# multiplexer of every register behind them. The scan stage ties each inferred
# gate's test enable to scan_en.
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1 -min_bits 2

# BUILD
# The stages and hints let equivalence checking follow the inferred clock
# gates and the rewrites from the RTL to the netlist.
file delete -force $results/synth_stages $results/synth_hints
synthesize -stages $results/synth_stages
write_netlist $results/synth.v
write_hints $results/synth_hints

# REPORTS
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -group_path_count 20 > $reports/synth_checks.rpt
report_estimate > $reports/synth_estimate.rpt
