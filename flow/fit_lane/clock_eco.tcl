# LEAF BALANCE, FIRST ROUND
set checkpoint route
set eco_result clock_eco
source $::env(FLOW_DIR)/fit_lane/leaf_balance.tcl
