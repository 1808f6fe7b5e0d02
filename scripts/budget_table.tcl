if {[catch {source [file join [file dirname [info script]] flat_timing_load.tcl]} message]} {
    puts "budget table: FAIL, design not loaded: $message"
    exit 1
}

# LANE BUDGETS
# The lane's constraints are run with stand-ins for the timer's commands, which
# record each port's last -max delay as its budget.
set reader [interp create]
$reader eval {
    proc unknown {args} { return "" }
    proc source {args} {}
    proc get_ports {patterns} { return $patterns }
    proc at_mean_arrival {clock} { list -clock $clock }
    proc set_clock_uncertainty {args} {
        if {[lindex $args 0] eq "-setup"} { set ::uncertainty [lindex $args 1] }
    }
    proc record {direction arguments} {
        set at [lsearch -exact $arguments -max]
        if {$at >= 0} { lappend ::budgets [list $direction [lindex $arguments $at+1] [lindex $arguments end]] }
    }
    proc set_input_delay {args} { record input $args }
    proc set_output_delay {args} { record output $args }
    set budgets {}
}
set file [open $::env(LANE_SDC)]
$reader eval [read $file]
close $file
set budgets [$reader eval {set budgets}]
set uncertainty [$reader eval {set uncertainty}]
interp delete $reader

proc budget_of {port direction} {
    set found ""
    foreach entry $::budgets {
        lassign $entry kind delay patterns
        if {$kind ne $direction} continue
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
                set found $delay
            }
        }
    }
    return $found
}

# PORT GROUPS
set groups {
    {"job and template buses" input {job_* tpl_*}}
    {"job_ready, tpl_busy" output {job_ready tpl_busy}}
    {"result bus" output {res_*}}
    {"res_ready" input {res_ready}}
    {"rst_n" input {rst_n}}
}

proc group_of {port direction} {
    foreach group $::groups {
        lassign $group label kind patterns
        if {$kind ne $direction} continue
        foreach pattern $patterns {
            if {[string match $pattern $port]} { return $label }
        }
    }
    return ""
}

# ARRIVALS
# Latest arrival at a pin of data launched by the clock, in ns from the
# launching edge.
proc data_arrival {pin clock transition} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ \\S+ \\S+ $clock (\[v^\])" [$path tag] -> mark]} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

# Leaf pins inside the lane on the net of one of its ports.
proc lane_cells_at {lane port direction} {
    set net [get_nets -quiet $lane/$port]
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} continue
        if {[get_property $pin direction] eq $direction} {
            lappend pins $pin
        }
    }
    return $pins
}

# Inputs are measured at the lane's port buffers and outputs at its output
# buffers, so the short wire between pin and buffer counts against the budget.
proc input_arrival {lane port mean} {
    set latest ""
    foreach pin [lane_cells_at $lane $port input] {
        foreach transition {rise fall} {
            set arrival [data_arrival $pin clk $transition]
            if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
                set latest $arrival
            }
        }
    }
    if {$latest eq ""} {
        return ""
    }
    expr {$latest - $mean}
}

# Time the top takes after an output pin: the period less uncertainty, from the
# lane's mean clock arrival to the latest time the pin may change.
proc output_use {lane port mean} {
    set driver [lane_cells_at $lane $port output]
    if {[llength $driver] != 1} {
        return ""
    }
    set period [get_property [get_clocks clk] period]
    set required ""
    foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_through [get_pins $lane/$port] -to [get_clocks clk] \
            -path_delay max -group_path_count 1 -endpoint_path_count 1]
        set arrival [data_arrival $driver clk $transition]
        if {![llength $ends] || $arrival eq ""} continue
        set end [lindex $ends 0]
        set at_pin [expr {[sta::time_sta_ui [$end data_required_time]] - [sta::time_sta_ui [$end data_arrival_time]] + $arrival}]
        if {$required eq "" || $at_pin < $required} {
            set required $at_pin
        }
    }
    if {$required eq ""} {
        return ""
    }
    expr {$period - $::uncertainty + $mean - $required}
}

# MEASURE
set sinks [clock_sinks clk]
set failures 0
set budgets_of {}
set worst {}
set worst_port {}
set short {}
set unmeasured {}
foreach lane $lanes {
    set times {}
    foreach pin $sinks {
        if {[string first $lane/ [get_full_name $pin]] == 0} {
            lappend times [clock_arrival $pin clk]
        }
    }
    set mean($lane) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "budget table: %s mean clock arrival %.3f ns over %d registers" $lane $mean($lane) [llength $times]]

    foreach pin [get_pins -of_objects [get_cells $lane]] {
        set port [string range [get_full_name $pin] [string length $lane/] end]
        set direction [get_property $pin direction]
        set label [group_of $port $direction]
        if {$label eq ""} continue
        set budget [budget_of $port $direction]
        if {$direction eq "input"} {
            set value [input_arrival $lane $port $mean($lane)]
        } else {
            set value [output_use $lane $port $mean($lane)]
        }
        dict lappend budgets_of $label $budget
        if {$value eq "" || $budget eq ""} {
            dict lappend unmeasured $label,$lane $port
            continue
        }
        if {![dict exists $worst $label,$lane] || $value > [dict get $worst $label,$lane]} {
            dict set worst $label,$lane $value
            dict set worst_port $label,$lane $port
        }
        if {$value > $budget} {
            dict set short $label,$lane 1
        }
    }
}

# TABLE
set rows {}
foreach group $groups {
    lassign $group label kind
    set values [lsort -real -unique [dict get $budgets_of $label]]
    set budget [expr {[llength $values] == 1 ? [format %.1f $values] : "[lindex $values 0] to [lindex $values end]"}]
    set row [list $label [expr {$kind eq "input" ? "in" : "out"}] $budget]
    set covered yes
    foreach lane $lanes {
        if {[dict exists $unmeasured $label,$lane] || ![dict exists $worst $label,$lane]} {
            lappend row "not timed"
            set covered no
            puts "budget table: FAIL, $label in $lane untimed at [join [dict get $unmeasured $label,$lane] {, }]"
            incr failures
            continue
        }
        lappend row [format %.2f [dict get $worst $label,$lane]]
        if {[dict exists $short $label,$lane]} {
            set covered no
            puts [format "budget table: FAIL, %s in %s over its budget, %.2f ns at %s" $label $lane \
                [dict get $worst $label,$lane] [dict get $worst_port $label,$lane]]
            incr failures
        }
    }
    lappend row $covered
    lappend rows $row
}

set widths {26 4 12 9 9 9 9 8}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc table_line {cells widths} {
    set line {}
    foreach cell $cells width $widths {
        lappend line [format "%-${width}s" $cell]
    }
    string trimright [join $line "  "]
}
set title "Lane port budgets against flat arrivals"
set text [list $title [string repeat = [string length $title]] ""]
lappend text "Flat timing at $::env(FLAT_CORNER) in function mode, with the lane's routed netlist in every"
lappend text "instance. Inputs give the latest arrival at the lane pin after the mean clock arrival at that"
lappend text "lane's registers. Outputs give the time that the top uses after the pin. Both are in ns."
lappend text "The top's parasitics are $::env(TOP_SPEF_SOURCE), and the lane's are $::env(LANE_SPEF_SOURCE)."
lappend text ""
lappend text $rule
lappend text [table_line {"port group" dir "budget (ns)" u_lane0 u_lane1 u_lane2 u_lane3 covered} $widths]
lappend text $rule
foreach row $rows {
    lappend text [table_line $row $widths]
}
lappend text $rule
set output [open $::env(BUDGET_TABLE) w]
puts $output [join $text \n]
close $output
puts [join $text \n]

if {$failures} {
    puts "budget table: FAIL ($failures)"
    exit 1
}
puts "budget table: every budget covers its flat figure"
exit 0
