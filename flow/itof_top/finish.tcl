set checkpoint eco
set corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
run_hook finish

# FINAL DATABASE
save_checkpoint final
write_verilog $::env(RESULTS_DIR)/final.v

# PORT BUFFERS
# Every port that switches must meet buffers alone (antenna diodes aside), and
# clk and pclk their root buffers.
set report [open $::env(REPORTS_DIR)/final_ports.rpt w]
set bare {}
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        if {[string match *__diode_* [$master getName]]} continue
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            puts $report "[$port getName] [[$pin getInst] getName]/[[$pin getMTerm] getName]"
            lappend bare [$port getName]
        }
    }
}
close $report
utl::report "ports meeting a cell other than a buffer: [llength [lsort -unique $bare]]"
