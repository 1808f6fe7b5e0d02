set checkpoint floorplan
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
run_hook scan

# SCAN FLOPS
# Clock gates already have scan_en on their test pin from the RTL.
scan_swap scan_en
report_design_area

save_checkpoint scan
