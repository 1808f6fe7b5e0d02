# CLOCK ECO, THIRD ROUND
# The second round's sizes load the feeds again, and its offsets move the
# ends that the first round's offsets left short.
set checkpoint clock_eco2
set eco_result clock_eco3
source $::env(FLOW_DIR)/itof_top/clock_balance.tcl
