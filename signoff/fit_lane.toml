include = "signoff/fit_lane.limits.toml"
design = "designs/fit_lane.json"
# Release 1.1 targets, our own: sign-off power at most 23.0 mW with the
# workload's activity, insertion within 2.0 ns and spread within 0.18 ns in the
# slow view. The power target is missed and listed in signoff/pending.

[files]
synth = "build/fit_lane/results/synth.v"
def = "build/fit_lane/results/final.def"
gds = "build/fit_lane/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fit_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fit_lane.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# The calibration macros stand in the top's part of the testbench, around the lane.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Lane port budgets, ours to set: derived in the specification, section Partition budgets
[[timing.port]]
name = "job_*"
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
[[timing.port]]
name = "tpl_*"
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
[[timing.port]]
name = "res_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_4"
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 35.0]
output_ns = [0.0, 35.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
[[timing.port]]
name = "test_mode"
input_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_4"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset arrives already synchronized from the top, so the lane has no synchronizer for test_mode to bypass; the port stays so that the lane's scan interface matches the top's"
