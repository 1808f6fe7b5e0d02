foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SDC_SPEF)

# READ ALONE
# Nothing is sourced before the file, so a command that only the sign-off
# procedures define fails here. Every message between the marks counts
# against it.
puts "handoff read begin"
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    puts "handoff read error: $message"
    exit 1
}
puts "handoff read end"

# SUMMARY
foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    puts "handoff clock [get_name $clock] [get_property $clock period] [lsort $sources]"
}
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "handoff slack setup %.4f hold %.4f" $setup $hold]
write_sdc -no_timestamp -digits 6 $::env(SDC_REWRITE)
