set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set insertion_limit [expr {[info exists ::env(FLAT_INSERTION_LIMIT)] ? $::env(FLAT_INSERTION_LIMIT) : 6.0}]
set skew_limit [expr {[info exists ::env(FLAT_SKEW_LIMIT)] ? $::env(FLAT_SKEW_LIMIT) : 0.6}]

# LOAD
# Anything that can't be read ends the run with a failure, never with figures
# from a partial design.
if {[catch {source [file join [file dirname [info script]] flat_timing_load.tcl]} message]} {
    puts "flat $mode $corner: FAIL, design not loaded: $message"
    exit 1
}
puts "flat $mode $corner: top netlist $::env(TOP_NETLIST)"
puts "flat $mode $corner: top parasitics $::env(TOP_SPEF) ($::env(TOP_SPEF_SOURCE))"
puts "flat $mode $corner: lane netlist $::env(LANE_NETLIST) in [join $lanes {, }]"
puts "flat $mode $corner: lane parasitics $::env(LANE_SPEF) ($::env(LANE_SPEF_SOURCE))"

set failures 0
proc judge {name value limit pass} {
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
    if {!$pass} {
        incr ::failures
    }
    puts [format "flat %s %s: %-22s %9.3f ns  limit %7s  %s" $::mode $::corner $name $value $limit $verdict]
}

# PARASITICS
lassign [unannotated_drivers] whole partial
puts "flat $mode $corner: [llength $whole] loaded drivers without parasitics, [llength $partial] only in part"
if {[llength $whole] || [llength $partial]} {
    puts "flat $mode $corner: FAIL, parasitics incomplete at [join [lrange [concat $whole $partial] 0 4] {, }]"
    incr failures
}

# SLACK
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
judge "setup WNS" $setup_worst ">= 0" [expr {$setup_worst >= 0}]
judge "setup TNS" $setup_total ">= 0" [expr {$setup_total >= 0}]
judge "hold WNS" $hold_worst ">= 0" [expr {$hold_worst >= 0}]
judge "hold TNS" $hold_total ">= 0" [expr {$hold_total >= 0}]

# CLOCK INSERTION AND SKEW
set arrivals {}
set missing {}
foreach pin [clock_sinks clk] {
    set arrival [clock_arrival $pin clk]
    if {$arrival eq ""} {
        lappend missing [get_full_name $pin]
        continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $missing] || ![llength $arrivals]} {
    puts "flat $mode $corner: FAIL, no clk arrival at [llength $missing] sinks, first [lindex $missing 0]"
    incr failures
} else {
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    puts "flat $mode $corner: clk reaches [llength $arrivals] flop and SRAM clock pins"
    puts "flat $mode $corner: earliest $earliest_pin, latest $latest_pin"
    judge "clk insertion" $latest "<= $insertion_limit" [expr {$latest <= $insertion_limit}]
    judge "clk skew" [expr {$latest - $earliest}] "<= $skew_limit" [expr {$latest - $earliest <= $skew_limit}]

    # Spread of the flops alone, which shows how far the SRAM clock pins stand apart.
    set flops {}
    foreach entry $arrivals {
        if {![string match */clk? [lindex $entry 1]]} {
            lappend flops [lindex $entry 0]
        }
    }
    puts [format "flat %s %s: flops alone spread by %.3f ns, %.3f to %.3f ns" $mode $corner \
        [expr {[lindex $flops end] - [lindex $flops 0]}] [lindex $flops 0] [lindex $flops end]]
}

# PCLK INSERTION
# Given for the integration notes, the cap being judged on clk alone.
set pclk_arrivals {}
foreach pin [all_registers -clock pclk -edge_triggered -clock_pins] {
    set arrival [clock_arrival $pin pclk]
    if {$arrival ne ""} {
        lappend pclk_arrivals $arrival
    }
}
if {![llength $pclk_arrivals]} {
    puts "flat $mode $corner: FAIL, no pclk arrival at any register"
    incr failures
} else {
    set pclk_arrivals [lsort -real $pclk_arrivals]
    puts [format "flat %s %s: pclk reaches %d flops, %.3f to %.3f ns" $mode $corner [llength $pclk_arrivals] \
        [lindex $pclk_arrivals 0] [lindex $pclk_arrivals end]]
}

# STREAM PORT REFERENCE
# The neighbours launch and capture the streams through a tree as deep as this
# block's, so every stream budget must count from the clock's arrival at the
# registers and not from the clk pin. The clock latency that the timer adds to
# each stream port's budget must lie within the flops' own arrivals, widened
# by the skew limit, since the timer adds the reference register's late
# arrival and the flops' figures are midway between early and late.
if {[info exists flops] && [llength $flops]} {
    foreach {port direction} {sample_data[0] input cal_data[0] input result_ready input
                               sample_ready output cal_ready output result_data[0] output} {
        set delay_type [expr {$direction eq "input" ? "input external delay" : "output external delay"}]
        set report_path [expr {$direction eq "input" ? "-from" : "-to"}]
        set path_file $::env(FLAT_REPORT).port
        report_checks $report_path [get_ports $port] -path_delay max -format full -digits 3 > $path_file
        set channel [open $path_file]
        set text [read $channel]
        close $channel
        file delete $path_file
        set launch ""
        foreach line [split $text \n] {
            if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> increment]} {
                set launch $increment
            }
            if {[string first $delay_type $line] >= 0} break
        }
        if {$launch eq ""} {
            puts "flat $mode $corner: FAIL, no clock reference found on $port"
            incr failures
            continue
        }
        set first [expr {[lindex $flops 0] - $skew_limit}]
        set last [expr {[lindex $flops end] + $skew_limit}]
        judge "$port reference" $launch [format "%.2f-%.2f" $first $last] \
            [expr {$launch >= $first && $launch <= $last}]
    }
}

# PATHS
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_clock_latency -clocks clk >> $report
puts "flat $mode $corner: worst paths in $report"

if {$failures} {
    puts "flat $mode $corner: FAIL ($failures)"
    exit 1
}
puts "flat $mode $corner: PASS"
exit 0
