set checkpoint route
set corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
run_hook finish

# FINAL DATABASE
# Extraction drops the router's patches, so the database and DEF are written
# before it.
save_checkpoint final
write_verilog $::env(RESULTS_DIR)/final.v

# ROUTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
report_clock_latency > $::env(REPORTS_DIR)/final_latency.rpt
report_clock_skew >> $::env(REPORTS_DIR)/final_latency.rpt
report_stage final
report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/final_electrical.rpt
report_design_area
