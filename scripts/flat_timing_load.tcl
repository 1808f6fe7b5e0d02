set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# NETLISTS
# The lane's module comes from its routed netlist, so every instance is timed
# through its cells and no lane view is read.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design itof_top
foreach lane $lanes {
    set cell [get_cells -quiet $lane]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
        error "$lane is not linked to the lane's netlist"
    }
}

# PARASITICS
# A lane's nets join the top's at its pins only when the lane's parasitics are
# read after the top's, so both are always read in this order.
proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach lane $::lanes {
        read_spef -path $lane $::env(LANE_SPEF)
    }
}
read_parasitics

# CONSTRAINTS
# The budgets in the constraints count from the mean arrival of the built tree.
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The constraints set the output loads after the parasitics were read, and the
# timer takes a later load only when the parasitics are read again.
read_parasitics

# Pins are queried one at a time below, which needs the arrivals of both
# sides found first.
worst_slack -max
worst_slack -min

# CLOCK ARRIVAL
# Arrival of the clock's rising source edge at a pin, midway between the early
# and the late path, in ns.
proc clock_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
    set times {}
    foreach side {min max} {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
                    lappend times [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]
                }
            }
            $paths finish
        }
    }
    if {![llength $times]} {
        return ""
    }
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

# Clock pins of every flop of the clock and of every SRAM, across both levels.
# Clock gates are left out, since they are part of the tree.
proc clock_sinks {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match *clkp* [get_property [$pin instance] ref_name]]} continue
        lappend pins $pin
    }
    foreach macro [get_cells -hierarchical -filter "ref_name == $::sram"] {
        foreach name {clk0 clk1} {
            lappend pins [get_pins [get_full_name $macro]/$name]
        }
    }
    return $pins
}

# ANNOTATION
# Drivers whose loaded wires lack parasitics, in whole or in part, as listed by
# the timer. A driver that loads nothing needs none.
proc unannotated_drivers {} {
    sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set whole {}
    set partial {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
            set section [expr {$part eq "" ? "whole" : "partial"}]
        } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
            lappend partial $name
        } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
            set driver [get_pins -quiet $name]
            if {[llength $driver]} {
                set net [get_nets -quiet -of_objects $driver]
            } else {
                set net [get_nets -quiet $name]
            }
            if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                lappend whole $name
            }
        }
    }
    list $whole $partial
}
