include = "signoff/fit_lane.limits.toml"
design = "designs/fit_lane.json"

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
