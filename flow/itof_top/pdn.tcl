set checkpoint scan
source $::env(FLOW_DIR)/common/load.tcl
run_hook pdn

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Every met5 strap runs from the west to the east edge and is fed at both ends.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# LANES AND SRAMS
# Both have their supply on met4 (the lanes' straps, the SRAMs' ring sides),
# which the met5 straps cross and join. The core straps stop at the same 4 um
# halo as the rows, which keeps their ends clear of the met5 straps.
define_pdn_grid -name lanes -macro -cells {^fit_lane$} -halo 4.0 -grid_over_boundary
add_pdn_connect -grid lanes -layers {met4 met5}
define_pdn_grid -name srams -macro -cells {^sky130_sram_2kbyte_1rw1r_32x512_8$} -halo 4.0 -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# CHECKPOINT
save_checkpoint pdn
