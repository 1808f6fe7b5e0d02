set checkpoint function_eco_timing
set corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
run_hook function_eco_finish

# HOLE PATCHES
# The routed wires' gaps under the least hole area, found in the stage's DEF,
# are filled with metal of the enclosing net, as in the release's eco stage.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(HOLE_PATCHES)]
set lines [split [read $channel] \n]
close $channel
set patches 0
foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 6} {
        utl::error FLW 410 "hole patch line not understood: $line"
    }
    lassign $line layer_name x0 y0 x1 y1 net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\[ \\\[ \] \\\]} $net_name]]
    }
    set layer [$tech findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL"} {
        utl::error FLW 411 "hole patch on $layer_name of net $net_name, which the database lacks"
    }
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] NONE
    incr patches
}
utl::report "hole patches: $patches"

# FINAL DATABASE
save_checkpoint final
write_verilog $::env(RESULTS_DIR)/final.v
