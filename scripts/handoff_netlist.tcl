read_db $::env(RESULTS_DIR)/final.odb

# NETLISTS
write_verilog $::env(NETLIST_DIR)/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd $::env(NETLIST_DIR)/$::env(DESIGN_NAME)_pg.v
