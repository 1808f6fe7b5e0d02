set checkpoint floorplan
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
run_hook scan

# SCAN FLOPS AND CLOCK GATES
scan_swap scan_en
scan_clock_gates scan_en
check_scan_clock_gates scan_en
report_design_area

save_checkpoint scan
