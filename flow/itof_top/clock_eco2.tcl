# CLOCK ECO, SECOND ROUND
# The first round's buffers load the feeds that several taps share, which
# moved those taps by up to 0.17 ns, so the taps are measured and balanced
# once more.
set checkpoint clock_eco
set eco_result clock_eco2
source $::env(FLOW_DIR)/itof_top/clock_balance.tcl
