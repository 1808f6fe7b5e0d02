set checkpoint $::env(CLOCK_CHECKPOINT)
set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/clock.tcl

# CLOCK LATENCY BY GROUP
# One corner is loaded, so the late arrivals are that corner's own.
set_propagated_clock [all_clocks]
if {$checkpoint eq "final"} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
set lane_view [lsearch -inline $::env(ADDITIONAL_LIBS) *fit_lane*]
report_clock_groups $::env(REPORTS_DIR)/$checkpoint\_clock_groups_$::env(CLOCK_CORNER).rpt $lane_view
