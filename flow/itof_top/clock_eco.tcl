# CLOCK ECO, FIRST ROUND
set checkpoint route
set eco_result clock_eco
source $::env(FLOW_DIR)/itof_top/clock_balance.tcl
