set checkpoint scan
source $::env(FLOW_DIR)/common/load.tcl
run_hook pdn

# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

# GRID
# The met4 straps are the lane's supply pins, which the top level joins from met5.
define_pdn_grid -name lane -pins met4
add_pdn_stripe -grid lane -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid lane -layer met4 -width 1.6 -pitch 54.4 -offset 13.6
add_pdn_connect -grid lane -layers {met1 met4}
pdngen

save_checkpoint pdn
