include = "signoff/itof_top.limits.toml"
name = "itof_top-eco1"
design = "designs/itof_top_eco1.json"
# ECO 1 on release 1.4's routed top: the distance rounded to nearest.

[vars]
stage = "final"

[files]
synth = "build/eco1/itof_top/results/synth.v"
def = "build/eco1/itof_top/results/$stage.def"
gds = "build/eco1/itof_top/results/final.gds"

[frozen]
start = "build/itof_top/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The old cone's 48 cells, as the layout stage removed them
# (function_eco_removed.rpt).
except = ["_03122_", "_03123_", "_03124_", "_03125_", "_03126_", "_03127_", "_03128_", "_03129_", "_03130_", "_03131_", "_03132_", "_03133_", "_03134_", "_03135_", "_03136_", "_03137_", "_03138_", "_03139_", "_03140_", "_03141_", "_03142_", "_03143_", "_03144_", "_03145_", "_03146_", "_03147_", "_03148_", "_03149_", "_03150_", "_03151_", "_03152_", "_03153_", "_03154_", "_03155_", "_03156_", "_03157_", "_03158_", "_03159_", "_03160_", "_03161_", "_03162_", "_03163_", "_03164_", "_03165_", "_03166_", "_05148_", "_05149_", "rebuffer4435"]
reason = "the old fan-in of u_collect.word[31:16], which the patched RTL replaces; the stage removes each cell of it that drives nothing once the new cone drives the sixteen D pins"

# Own targets of the ECO: no start cell moved, at most 250 cells added (the
# new cone's 76 synthesized cells and the repair's buffers and sizes), and at
# most 517 nets rerouted, 5% of the release's 10,359 signal nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "nets_rerouted"
max = 517

[[mode]]
name = "func"
sdc = ["constraints/itof_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itof_top_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef"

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

# The SRAM's Liberty limits the slew on its address and mask pins to 0.04 ns,
# which no cell of the kit can drive; the constraints' 1.5 ns limit holds them.
[[timing.macro_pin]]
name = ["u_dispatch.u_store.g_macro*.u_sram.u_macro/addr0*", "u_dispatch.u_store.g_macro*.u_sram.u_macro/addr1*", "u_dispatch.u_store.g_macro*.u_sram.u_macro/wmask0*"]
reason = "a 0.04 ns slew limit in the macro's typical view that no cell meets; held to the constraints' set_max_transition"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the register map decodes word addresses, so the byte offset within a word is ignored"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }
# Feed points at both ends of every met5 strap (27.2 um pitch, 76 straps a net),
# where the chip's grid joins the block; the straps' full length is pin metal,
# which would hide the drop along them.
sources.VDD = [["met5", 0.8, 32.64], ["met5", 3339.2, 32.64], ["met5", 0.8, 59.84], ["met5", 3339.2, 59.84], ["met5", 0.8, 87.04], ["met5", 3339.2, 87.04], ["met5", 0.8, 114.24], ["met5", 3339.2, 114.24], ["met5", 0.8, 141.44], ["met5", 3339.2, 141.44], ["met5", 0.8, 168.64], ["met5", 3339.2, 168.64], ["met5", 0.8, 195.84], ["met5", 3339.2, 195.84], ["met5", 0.8, 223.04], ["met5", 3339.2, 223.04], ["met5", 0.8, 250.24], ["met5", 3339.2, 250.24], ["met5", 0.8, 277.44], ["met5", 3339.2, 277.44], ["met5", 0.8, 304.64], ["met5", 3339.2, 304.64], ["met5", 0.8, 331.84], ["met5", 3339.2, 331.84], ["met5", 0.8, 359.04], ["met5", 3339.2, 359.04], ["met5", 0.8, 386.24], ["met5", 3339.2, 386.24], ["met5", 0.8, 413.44], ["met5", 3339.2, 413.44], ["met5", 0.8, 440.64], ["met5", 3339.2, 440.64], ["met5", 0.8, 467.84], ["met5", 3339.2, 467.84], ["met5", 0.8, 495.04], ["met5", 3339.2, 495.04], ["met5", 0.8, 522.24], ["met5", 3339.2, 522.24], ["met5", 0.8, 549.44], ["met5", 3339.2, 549.44], ["met5", 0.8, 576.64], ["met5", 3339.2, 576.64], ["met5", 0.8, 603.84], ["met5", 3339.2, 603.84], ["met5", 0.8, 631.04], ["met5", 3339.2, 631.04], ["met5", 0.8, 658.24], ["met5", 3339.2, 658.24], ["met5", 0.8, 685.44], ["met5", 3339.2, 685.44], ["met5", 0.8, 712.64], ["met5", 3339.2, 712.64], ["met5", 0.8, 739.84], ["met5", 3339.2, 739.84], ["met5", 0.8, 767.04], ["met5", 3339.2, 767.04], ["met5", 0.8, 794.24], ["met5", 3339.2, 794.24], ["met5", 0.8, 821.44], ["met5", 3339.2, 821.44], ["met5", 0.8, 848.64], ["met5", 3339.2, 848.64], ["met5", 0.8, 875.84], ["met5", 3339.2, 875.84], ["met5", 0.8, 903.04], ["met5", 3339.2, 903.04], ["met5", 0.8, 930.24], ["met5", 3339.2, 930.24], ["met5", 0.8, 957.44], ["met5", 3339.2, 957.44], ["met5", 0.8, 984.64], ["met5", 3339.2, 984.64], ["met5", 0.8, 1011.84], ["met5", 3339.2, 1011.84], ["met5", 0.8, 1039.04], ["met5", 3339.2, 1039.04], ["met5", 0.8, 1066.24], ["met5", 3339.2, 1066.24], ["met5", 0.8, 1093.44], ["met5", 3339.2, 1093.44], ["met5", 0.8, 1120.64], ["met5", 3339.2, 1120.64], ["met5", 0.8, 1147.84], ["met5", 3339.2, 1147.84], ["met5", 0.8, 1175.04], ["met5", 3339.2, 1175.04], ["met5", 0.8, 1202.24], ["met5", 3339.2, 1202.24], ["met5", 0.8, 1229.44], ["met5", 3339.2, 1229.44], ["met5", 0.8, 1256.64], ["met5", 3339.2, 1256.64], ["met5", 0.8, 1283.84], ["met5", 3339.2, 1283.84], ["met5", 0.8, 1311.04], ["met5", 3339.2, 1311.04], ["met5", 0.8, 1338.24], ["met5", 3339.2, 1338.24], ["met5", 0.8, 1365.44], ["met5", 3339.2, 1365.44], ["met5", 0.8, 1392.64], ["met5", 3339.2, 1392.64], ["met5", 0.8, 1419.84], ["met5", 3339.2, 1419.84], ["met5", 0.8, 1447.04], ["met5", 3339.2, 1447.04], ["met5", 0.8, 1474.24], ["met5", 3339.2, 1474.24], ["met5", 0.8, 1501.44], ["met5", 3339.2, 1501.44], ["met5", 0.8, 1528.64], ["met5", 3339.2, 1528.64], ["met5", 0.8, 1555.84], ["met5", 3339.2, 1555.84], ["met5", 0.8, 1583.04], ["met5", 3339.2, 1583.04], ["met5", 0.8, 1610.24], ["met5", 3339.2, 1610.24], ["met5", 0.8, 1637.44], ["met5", 3339.2, 1637.44], ["met5", 0.8, 1664.64], ["met5", 3339.2, 1664.64], ["met5", 0.8, 1691.84], ["met5", 3339.2, 1691.84], ["met5", 0.8, 1719.04], ["met5", 3339.2, 1719.04], ["met5", 0.8, 1746.24], ["met5", 3339.2, 1746.24], ["met5", 0.8, 1773.44], ["met5", 3339.2, 1773.44], ["met5", 0.8, 1800.64], ["met5", 3339.2, 1800.64], ["met5", 0.8, 1827.84], ["met5", 3339.2, 1827.84], ["met5", 0.8, 1855.04], ["met5", 3339.2, 1855.04], ["met5", 0.8, 1882.24], ["met5", 3339.2, 1882.24], ["met5", 0.8, 1909.44], ["met5", 3339.2, 1909.44], ["met5", 0.8, 1936.64], ["met5", 3339.2, 1936.64], ["met5", 0.8, 1963.84], ["met5", 3339.2, 1963.84], ["met5", 0.8, 1991.04], ["met5", 3339.2, 1991.04], ["met5", 0.8, 2018.24], ["met5", 3339.2, 2018.24], ["met5", 0.8, 2045.44], ["met5", 3339.2, 2045.44], ["met5", 0.8, 2072.64], ["met5", 3339.2, 2072.64]]
sources.VSS = [["met5", 0.8, 19.04], ["met5", 3339.2, 19.04], ["met5", 0.8, 46.24], ["met5", 3339.2, 46.24], ["met5", 0.8, 73.44], ["met5", 3339.2, 73.44], ["met5", 0.8, 100.64], ["met5", 3339.2, 100.64], ["met5", 0.8, 127.84], ["met5", 3339.2, 127.84], ["met5", 0.8, 155.04], ["met5", 3339.2, 155.04], ["met5", 0.8, 182.24], ["met5", 3339.2, 182.24], ["met5", 0.8, 209.44], ["met5", 3339.2, 209.44], ["met5", 0.8, 236.64], ["met5", 3339.2, 236.64], ["met5", 0.8, 263.84], ["met5", 3339.2, 263.84], ["met5", 0.8, 291.04], ["met5", 3339.2, 291.04], ["met5", 0.8, 318.24], ["met5", 3339.2, 318.24], ["met5", 0.8, 345.44], ["met5", 3339.2, 345.44], ["met5", 0.8, 372.64], ["met5", 3339.2, 372.64], ["met5", 0.8, 399.84], ["met5", 3339.2, 399.84], ["met5", 0.8, 427.04], ["met5", 3339.2, 427.04], ["met5", 0.8, 454.24], ["met5", 3339.2, 454.24], ["met5", 0.8, 481.44], ["met5", 3339.2, 481.44], ["met5", 0.8, 508.64], ["met5", 3339.2, 508.64], ["met5", 0.8, 535.84], ["met5", 3339.2, 535.84], ["met5", 0.8, 563.04], ["met5", 3339.2, 563.04], ["met5", 0.8, 590.24], ["met5", 3339.2, 590.24], ["met5", 0.8, 617.44], ["met5", 3339.2, 617.44], ["met5", 0.8, 644.64], ["met5", 3339.2, 644.64], ["met5", 0.8, 671.84], ["met5", 3339.2, 671.84], ["met5", 0.8, 699.04], ["met5", 3339.2, 699.04], ["met5", 0.8, 726.24], ["met5", 3339.2, 726.24], ["met5", 0.8, 753.44], ["met5", 3339.2, 753.44], ["met5", 0.8, 780.64], ["met5", 3339.2, 780.64], ["met5", 0.8, 807.84], ["met5", 3339.2, 807.84], ["met5", 0.8, 835.04], ["met5", 3339.2, 835.04], ["met5", 0.8, 862.24], ["met5", 3339.2, 862.24], ["met5", 0.8, 889.44], ["met5", 3339.2, 889.44], ["met5", 0.8, 916.64], ["met5", 3339.2, 916.64], ["met5", 0.8, 943.84], ["met5", 3339.2, 943.84], ["met5", 0.8, 971.04], ["met5", 3339.2, 971.04], ["met5", 0.8, 998.24], ["met5", 3339.2, 998.24], ["met5", 0.8, 1025.44], ["met5", 3339.2, 1025.44], ["met5", 0.8, 1052.64], ["met5", 3339.2, 1052.64], ["met5", 0.8, 1079.84], ["met5", 3339.2, 1079.84], ["met5", 0.8, 1107.04], ["met5", 3339.2, 1107.04], ["met5", 0.8, 1134.24], ["met5", 3339.2, 1134.24], ["met5", 0.8, 1161.44], ["met5", 3339.2, 1161.44], ["met5", 0.8, 1188.64], ["met5", 3339.2, 1188.64], ["met5", 0.8, 1215.84], ["met5", 3339.2, 1215.84], ["met5", 0.8, 1243.04], ["met5", 3339.2, 1243.04], ["met5", 0.8, 1270.24], ["met5", 3339.2, 1270.24], ["met5", 0.8, 1297.44], ["met5", 3339.2, 1297.44], ["met5", 0.8, 1324.64], ["met5", 3339.2, 1324.64], ["met5", 0.8, 1351.84], ["met5", 3339.2, 1351.84], ["met5", 0.8, 1379.04], ["met5", 3339.2, 1379.04], ["met5", 0.8, 1406.24], ["met5", 3339.2, 1406.24], ["met5", 0.8, 1433.44], ["met5", 3339.2, 1433.44], ["met5", 0.8, 1460.64], ["met5", 3339.2, 1460.64], ["met5", 0.8, 1487.84], ["met5", 3339.2, 1487.84], ["met5", 0.8, 1515.04], ["met5", 3339.2, 1515.04], ["met5", 0.8, 1542.24], ["met5", 3339.2, 1542.24], ["met5", 0.8, 1569.44], ["met5", 3339.2, 1569.44], ["met5", 0.8, 1596.64], ["met5", 3339.2, 1596.64], ["met5", 0.8, 1623.84], ["met5", 3339.2, 1623.84], ["met5", 0.8, 1651.04], ["met5", 3339.2, 1651.04], ["met5", 0.8, 1678.24], ["met5", 3339.2, 1678.24], ["met5", 0.8, 1705.44], ["met5", 3339.2, 1705.44], ["met5", 0.8, 1732.64], ["met5", 3339.2, 1732.64], ["met5", 0.8, 1759.84], ["met5", 3339.2, 1759.84], ["met5", 0.8, 1787.04], ["met5", 3339.2, 1787.04], ["met5", 0.8, 1814.24], ["met5", 3339.2, 1814.24], ["met5", 0.8, 1841.44], ["met5", 3339.2, 1841.44], ["met5", 0.8, 1868.64], ["met5", 3339.2, 1868.64], ["met5", 0.8, 1895.84], ["met5", 3339.2, 1895.84], ["met5", 0.8, 1923.04], ["met5", 3339.2, 1923.04], ["met5", 0.8, 1950.24], ["met5", 3339.2, 1950.24], ["met5", 0.8, 1977.44], ["met5", 3339.2, 1977.44], ["met5", 0.8, 2004.64], ["met5", 3339.2, 2004.64], ["met5", 0.8, 2031.84], ["met5", 3339.2, 2031.84], ["met5", 0.8, 2059.04], ["met5", 3339.2, 2059.04]]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_control.count_request", "u_control.run", "u_control.stopped", "u_control.tpl_ack", "u_regs.count_ack", "u_regs.enable", "u_regs.tpl_request"]
reason = "single-bit levels and four-phase handshake signals, each through an itof_sync two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_control.alive"]
reason = "the clk domain's reset state, synchronized into pclk, where it clears ENABLE and refuses clk-side accesses"

[[crossing]]
scheme = "qualified"
from = ["u_control.count_pixels", "u_control.count_frames"]
to = ["u_regs.pixel_copy", "u_regs.frame_copy"]
reason = "status counters copied into pclk only while the synchronized copy request shows them held"

[[crossing]]
scheme = "qualified"
from = ["u_regs.tpl_hold_data", "u_regs.tpl_hold_address", "u_regs.tpl_hold_commit"]
to = ["u_control.tpl_data", "u_control.tpl_address", "u_control.tpl_ack", "u_control.tpl_commit", "u_control.tpl_state", "u_control.tpl_write"]
reason = "template address, data and command held unchanged while the request is outstanding, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.scale0", "u_regs.scale1", "u_regs.row_length", "u_regs.frame_length"]
to = ["u_control.scale0_copy", "u_control.scale1_copy", "u_control.row_last", "u_control.frame_last"]
reason = "configuration written only while disabled and copied on the synchronized enable's rising edge"
