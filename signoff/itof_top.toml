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
lib = { slow = "build/fit_lane/results/fit_lane_ss_100C_1v60.lib", fast = "build/fit_lane/results/fit_lane_ff_n40C_1v95.lib" }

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
