read_db $::env(RESULTS_DIR)/$::env(CHECKPOINT).odb
write_verilog $::env(NETLIST_OUT)
