set checkpoint cts
set corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
run_hook route

set_routing_layers -signal met1-met5 -clock met3-met5
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE
# The top's logic is sparse, so only met1 and met2, which the cells' pins and
# rails crowd, lose much capacity. The supply straps on met4 and met5 already
# take their own tracks.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1
global_route -congestion_report_file $::env(REPORTS_DIR)/route_congestion.rpt

# TIMING AT GLOBAL ROUTE
# Sign-off's extraction read long scan nets up to 15% slower than the router's
# estimate, so slew and load are repaired with a 20% margin first. Setup repair
# then keeps every buffer, the ports' too, and aims 0.15 ns past zero, since
# flat timing through the lanes' netlists read up to 70 ps less than their
# views.
# Hold is not repaired here. The clock ecos after routing move every tap, by
# up to 0.58 ns from the tree stage's estimate, and set the taps whose ends
# capture from other taps early, so hold is repaired once, by the hold eco, on
# the extraction of the balanced tree. Repaired here, the same top took 117 to
# 213 cells depending on the lane's view (run records 14 and 15).
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin 0.15
detailed_placement
check_placement
global_route -end_incremental

# ANTENNAS
# Timing repair makes nets of its own, so antennas are repaired after it, on the
# nets as they will be routed.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -iterations 5

# SLEW AND LOAD ONCE MORE
# Antenna repair loads nets with diodes after the repair above, some at the
# far end of nets that cross the row of lanes, and sign-off's maximum-RC extraction
# read up to 2.5 ns of slew there. Slew and load are repaired again on the nets
# as they now stand, and antennas after that on the new nets.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement
global_route -end_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -iterations 5
check_antennas -report_file $::env(REPORTS_DIR)/route_antenna_global.rpt

estimate_parasitics -global_routing
report_stage global_route
report_corners global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/global_route_electrical.rpt

# Detailed routing takes most of the run, so it starts only where global
# routing left timing within 10% of the period. The taps still stand as the
# tree stage balanced them on placement estimates, and the clock ecos set
# them again on the extraction, before the hold eco repairs setup there: one
# build's collector paths read -0.71 ns here.
set worst_setup [expr {[sta::worst_slack_scene [lindex [sta::scenes] 0] max] * 1e9}]
set worst_hold [expr {[sta::worst_slack_scene [lindex [sta::scenes] 1] min] * 1e9}]
if {$worst_setup < -1.0 || $worst_hold < -0.5} {
    utl::error FLW 200 [format "global route leaves setup %.3f ns and fast hold %.3f ns" $worst_setup $worst_hold]
}
save_checkpoint global_route

# DETAILED ROUTE
detailed_route \
    -bottom_routing_layer met1 \
    -top_routing_layer met5 \
    -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/route_antenna.rpt

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
density_fill -rules $::env(FILL_RULES)
global_connect
check_placement

save_checkpoint route
