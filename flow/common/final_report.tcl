set checkpoint final
set corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl

# ROUTED TIMING
# Each corner reads its own extraction, maximum RC at the slow corner and
# minimum at the fast one.
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
report_clock_latency > $::env(REPORTS_DIR)/final_latency.rpt
report_clock_skew >> $::env(REPORTS_DIR)/final_latency.rpt
report_stage final
report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/final_electrical.rpt
report_design_area
