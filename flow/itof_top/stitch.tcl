set checkpoint global_place
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
run_hook stitch

# CHAINS OF THE TOP
# Chain 0 holds the pclk domain and chains 1 to 3 the clk domain. The lanes'
# chains pass through on the other scan ports as the netlist wires them.
scan_stitch pclk {{scan_in[0] scan_out[0]}}
scan_stitch clk {{scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}

save_checkpoint stitch
