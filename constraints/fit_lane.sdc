source /opt/signoff/sdc.tcl

# MODE
# Sign-off names its mode. Layout and the lane's timing views run without one, at the
# function period and with the scan controls free, so shift paths get hold repair too.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "layout"}]
set period [expr {$mode eq "shift" ? 50.0 : 10.0}]

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# test_mode reaches nothing inside the lane, since its reset arrives synchronized.
if {$mode eq "func"} {
    # Function mode holds scan_en low.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Shift mode holds scan_en high.
    set_case_analysis 1 [get_ports scan_en]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# BUDGETS
# Port delays count from the mean clock arrival at the lane's registers.
set outside [at_mean_arrival clk]

# JOB AND TEMPLATE BUSES
set job_inputs [get_ports {job_valid job_samples[*] job_cal[*] job_pixel[*]}]
set template_inputs [get_ports {tpl_write tpl_commit tpl_addr[*] tpl_data[*]}]
set_input_delay {*}$outside -max 6.5 [concat $job_inputs $template_inputs]
set_input_delay {*}$outside -min 0.0 [concat $job_inputs $template_inputs]
set_output_delay {*}$outside -max 6.5 [get_ports {job_ready tpl_busy}]
set_output_delay {*}$outside -min 0.0 [get_ports {job_ready tpl_busy}]

# RESULT BUS
set result_outputs [get_ports {res_valid res_phase[*] res_amplitude[*] res_pixel[*]}]
set_output_delay {*}$outside -max 6.5 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs
set_input_delay {*}$outside -max 4.0 [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]

# RESET
# rst_n comes from the synchronizer at the top level, so its release is timed as a
# clocked input against recovery and removal.
set_input_delay {*}$outside -max 5.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# SCAN
# The top level routes the lane's scan ports straight to its own scan pins, which
# take 40% of the period outside the chip, so the lane keeps 30% for its side.
set scan_budget [expr {0.7 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# Layout times scan_en at the function period only so that shift paths get hold
# repair. The clock gates' test enables are clocked about 1.7 ns before the
# registers, so layout gives scan_en the top's 4.0 ns. Sign-off holds it constant
# in function mode and times it at 50 ns in shift mode.
if {$mode eq "layout"} {
    set_input_delay {*}$outside -max 4.0 [get_ports scan_en]
}
