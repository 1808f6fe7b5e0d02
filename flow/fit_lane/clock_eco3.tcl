# LEAF BALANCE, THIRD ROUND
set checkpoint clock_eco2
set eco_result clock_eco3
source $::env(FLOW_DIR)/fit_lane/leaf_balance.tcl
