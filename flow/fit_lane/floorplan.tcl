source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
run_hook floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SIZE
# The lane is square at 60% utilization of its outline, counted with the scan
# flops that replace every flop after this stage. The outline holds the two rows
# of margin too, as the lane's area budget of 384,000 um2 on an 800 um square does.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
set utilization 0.60
set margin 5.44                                          ;# two rows
set site_width 0.46
set die_side [expr {ceil(sqrt($cell_area / $utilization) / $site_width) * $site_width}]
utl::report [format "cells %.0f um2 with scan flops, lane %.2f um square" $cell_area $die_side]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $margin $margin [expr {$die_side - $margin}] [expr {$die_side - $margin}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# PINS
# Clock, reset, job, template and scan ports face the dispatcher band on the north
# edge, the result ports the collector on the south edge. The clock pin is fixed
# at the middle of the edge, the reset beside it, and each chain's scan ports in the quarter of the
# edge above the strip of flops that the chain will cover.
set middle [expr {$die_side / 2}]
place_pin -pin_name clk -layer met2 -location [list $middle $die_side] -force_to_die_boundary
set_io_pin_constraint -region top:* -pin_names [get_ports {job_* tpl_*}]
set_io_pin_constraint -region top:[expr {$middle - 20}]-[expr {$middle + 20}] -pin_names [get_ports rst_n]
set_io_pin_constraint -region top:* -pin_names [get_ports {scan_en test_mode}]
for {set chain 0} {$chain < 4} {incr chain} {
    set low [expr {$chain * $die_side / 4 + 10}]
    set high [expr {($chain + 1) * $die_side / 4 - 10}]
    set_io_pin_constraint -region top:$low-$high -pin_names [get_ports "scan_in\[$chain\] scan_out\[$chain\]"]
}
set_io_pin_constraint -region bottom:* -pin_names [get_ports res_*]
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 10

report_design_area
save_checkpoint floorplan
