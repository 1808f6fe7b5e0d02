source /opt/signoff/sdc.tcl

# MODE
# Sign-off names its mode. Layout runs without one and leaves the scan controls
# free, so shift paths get hold repair too.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "layout"}]

# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# TEST CONTROLS
if {$mode eq "func"} {
    # Function mode holds both scan controls low.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# BUDGETS
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# SAMPLE STREAM
set_input_delay {*}$core -max 5.0 [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {sample_valid sample_data[*]}]
set_output_delay {*}$core -max 4.0 [get_ports sample_ready]
set_output_delay {*}$core -min 0.0 [get_ports sample_ready]

# CALIBRATION STREAM
set_input_delay {*}$core -max 4.5 [get_ports {cal_valid cal_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cal_valid cal_data[*]}]
set_output_delay {*}$core -max 4.0 [get_ports cal_ready]
set_output_delay {*}$core -min 0.0 [get_ports cal_ready]

# RESULT STREAM
set_output_delay {*}$core -max 4.0 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {result_valid result_data[*]}]
set_input_delay {*}$core -max 5.0 [get_ports result_ready]
set_input_delay {*}$core -min 0.0 [get_ports result_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# SCAN
# Chain 0 runs on pclk and the others on clk. The scan ports keep the share of the
# period that shift mode gives them (20 ns of 50), so that the chains' last
# registers, which drive scan_out in every mode, are timed here as well.
set_input_delay {*}$apb -max 8.0 [get_ports scan_in[0]]
set_input_delay {*}$apb -min 0.0 [get_ports scan_in[0]]
set_output_delay {*}$apb -max 8.0 [get_ports scan_out[0]]
set_output_delay {*}$apb -min 0.0 [get_ports scan_out[0]]
# Layout leaves test_mode untimed (below).
set core_scan_inputs [get_ports scan_en]
if {$mode ne "layout"} {
    lappend core_scan_inputs [get_ports test_mode]
}
set core_scan_outputs {}
for {set chain 1} {$chain < 20} {incr chain} {
    lappend core_scan_inputs [get_ports scan_in[$chain]]
    lappend core_scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core -max 4.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 4.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

# Layout times the scan controls at the function period only so that shift paths
# get hold repair. scan_en reaches clock gates whose clock comes about 1.7 ns
# early, so layout gives it 3.0 ns. Sign-off holds both constant in each mode.
if {$mode eq "layout"} {
    # test_mode is static in every mode, and sign-off holds it constant in
    # each. Layout leaves its paths untimed, with no clock and no bound, so no
    # repair slows the reset trees for it; slew and load repair still buffers
    # it. Timed from the registers' mean arrival, or bounded from its port as
    # the reset ports are, its run from the west edge to the synchronizers'
    # select at the middle of the die left the flow 0.31, 0.06 and 0.12 ns
    # short on three builds (run record 18).
    # The lanes' reset pins are held to their budget of 5.5 ns, less 0.3 ns, from
    # the launching register's clock, since timing through the lane's view
    # alone lets the reset tree spend the lane's own share.
    set_max_delay 5.2 -ignore_clock_latency -from [all_registers -clock clk] -to [get_pins u_lane*/rst_n]
    # In scan shift rst_n reaches every register within 10 ns of the port (RESETS,
    # below), the lanes' registers too. The lane's view takes its own clock
    # insertion, up to 1.84 ns in the slow view, off the setup arc of its rst_n,
    # so the port's paths into the lanes' pins are held to 10 ns less 2.0 ns.
    # Without this, flat timing in shift mode read -0.19 ns into u_lane0 once the
    # synchronizer and its select stood at the middle of the die (run record 18).
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_lane*/rst_n]
    # The job and template buses are held to their budget of 6.5 ns the same
    # way. With the lanes' own tree at 1.8 ns the view's setup arcs let the bus
    # into u_lane3 take 6.72 ns.
    set_max_delay 6.2 -ignore_clock_latency -from [all_registers -clock clk] \
        -to [get_pins -filter "direction == input" {u_lane*/job_* u_lane*/tpl_*}]
    set_input_delay {*}$core -max 3.0 [get_ports scan_en]
    # scan_en also reaches the scan enables of the pclk registers. That branch
    # is timed from pclk, because the clk port delay carries the clk tree's
    # latency into the clk-to-pclk bound.
    set_input_delay {*}$apb -max 3.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$apb -min 0.0 -add_delay [get_ports scan_en]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
}

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer, so
# their paths get a bound on delay instead of a port budget.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Assertion may come at any time, so it has no hold or removal check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every crossing ends on a synchronizer or on a
# handshake register whose data is held, so its delay is bounded to one clk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound holds from pclk to clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# A crossing is sampled at an unrelated edge, so it has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same holds from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
