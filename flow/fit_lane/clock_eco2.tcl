# LEAF BALANCE, SECOND ROUND
set checkpoint clock_eco
set eco_result clock_eco2
source $::env(FLOW_DIR)/fit_lane/leaf_balance.tcl
