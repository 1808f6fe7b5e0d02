foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(SDC_SPEF)

# CONSTRAINTS AS SIGNED OFF
# The mode's constraints are read with the tree built, so every port delay
# takes its reference register from this corner's extraction, as in sign-off.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)

# UNITS
# The timer writes values in the session's units, which come from the first
# library read, and names none. The file states them, so that a reader whose
# libraries differ is warned.
set time_unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
set load_unit [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]
set sdc [open $::env(SDC_OUT)]
set lines [split [string trimright [read $sdc] \n] \n]
close $sdc
set design [lsearch -regexp $lines {^current_design }]
set lines [linsert $lines [expr {$design + 1}] "set_units -time $time_unit -capacitance $load_unit"]
set sdc [open $::env(SDC_OUT) w]
puts $sdc [join $lines \n]
close $sdc

# SUMMARY
# The clocks, port delays and slack as read with the sign-off procedures, for
# the check that reads the written file alone.
foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    puts "handoff clock [get_name $clock] [get_property $clock period] [lsort $sources]"
}
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "handoff slack setup %.4f hold %.4f" $setup $hold]

# A delay line without -rise or -fall, or without -min or -max, stands for
# both, so the count is of single edges and sides.
set counts {set_input_delay 0 set_output_delay 0}
set written [open $::env(SDC_OUT)]
foreach line [split [read $written] \n] {
    if {![regexp {^(set_input_delay|set_output_delay) } $line -> command]} continue
    if {[regexp -all {\[get_ports } $line] != 1} {
        error "a delay line names other than one port: $line"
    }
    set edges [expr {[regexp { -(rise|fall) } $line] ? 1 : 2}]
    set sides [expr {[regexp { -(min|max) } $line] ? 1 : 2}]
    dict incr counts $command [expr {$edges * $sides}]
}
close $written
puts "handoff delays [dict get $counts set_input_delay] [dict get $counts set_output_delay]"
