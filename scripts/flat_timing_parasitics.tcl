set checkpoint $::env(FLAT_CHECKPOINT)
set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl

# Wires of an ideal clock get no estimate, so the clocks are propagated first.
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The top is not yet extracted, so its wires are estimated from a global route
# of its newest checkpoint. Overflow is accepted here because the estimate is
# still wanted where the route stage stops on congestion.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1
global_route -allow_congestion

# ESTIMATED PARASITICS AND NETLIST
estimate_parasitics -global_routing -spef_file $::env(FLAT_TOP_SPEF)
write_verilog $::env(FLAT_TOP_NETLIST)
