include = "signoff/itof_top.limits.toml"
design = "designs/itof_top.json"

[files]
synth = "build/itof_top/results/synth.v"
def = "build/itof_top/results/final.def"
gds = "build/itof_top/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/itof_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itof_top_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "fit_lane"
lef = "build/fit_lane/results/fit_lane.lef"
gds = "build/fit_lane/results/final.gds"
lib = { slow = "build/fit_lane/results/fit_lane_ss_100C_1v60.lib", typical = "build/fit_lane/results/fit_lane_tt_025C_1v80.lib", fast = "build/fit_lane/results/fit_lane_ff_n40C_1v95.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain"

# Scan ports in function mode and function ports in shift mode keep a delay, so every path stays constrained
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "cal_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "pclk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "presetn"
driver = "sky130_fd_sc_hd__buf_4"
