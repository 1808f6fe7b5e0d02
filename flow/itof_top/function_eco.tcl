# The stage starts from the frozen top's routed database (start, a link to
# it) and its extraction.
set checkpoint start
set corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
read_spef -corner slow $::env(ECO_START_SLOW_SPEF)
read_spef -corner fast $::env(ECO_START_FAST_SPEF)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/itof_top/function_eco_cone.tcl
source $::env(ECO_CONE)
run_hook function_eco

set_routing_layers -signal met1-met5 -clock met3-met5
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}
report_cone_paths before $eco_roots
report_corners function_eco_before

# OLD CONE
# Every cell in the fan-in of the changed registers' pins, back to registers,
# macros and ports.
set old_cone [dict create]
set front {}
foreach root $eco_roots {
    lassign $root register pin
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        utl::error FLW 400 "changed register $register is not in the database"
    }
    lappend front [[$inst findITerm $pin] getNet]
}
while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[dict exists $old_cone [$inst getName]] || [$master isSequential] || [$master getType] ne "CORE"} continue
        dict set old_cone [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend front [$input getNet]
            }
        }
    }
}
utl::report "old cone: [dict size $old_cone] cells"

# Nets whose pins change lose their wires later, so they are noted here.
set touched [dict create]
foreach root $eco_roots {
    lassign $root register pin
    set iterm [[$block findInst $register] findITerm $pin]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
}

# NEW CONE
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 401 "no master $master_name"
    }
    odb::dbInst_create $block $master $name
}
foreach cell $eco_pins {
    lassign $cell name pin kind source
    set iterm [[$block findInst $name] findITerm $pin]
    switch $kind {
        net {
            set net [$block findNet $source]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $source]
            }
        }
        register {
            lassign $source start start_pin
            set start_inst [$block findInst $start]
            if {$start_inst eq "NULL"} {
                utl::error FLW 402 "start register $start is not in the database"
            }
            set net [[$start_inst findITerm $start_pin] getNet]
        }
        port {
            set net [[$block findBTerm $source] getNet]
        }
        default {
            utl::error FLW 403 "cone pin $name/$pin comes from a $kind, which the stage does not connect"
        }
    }
    if {$net eq "NULL"} {
        utl::error FLW 404 "cone pin $name/$pin has no net to join"
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}
foreach root $eco_roots {
    lassign $root register pin net_name
    [[$block findInst $register] findITerm $pin] connect [$block findNet $net_name]
}

# SWEEP
# Cells of the old cone that drive nothing now are removed, until none is left.
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach name [dict keys $old_cone] {
        set inst [dict get $old_cone $name]
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            incr loads [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
        }
        if {$loads > 0} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            dict set touched [$net getName] 1
        }
        lappend removed "$name [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        dict unset old_cone $name
        set sweeping 1
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
set report [open $reports/function_eco_removed.rpt w]
puts $report [join [lsort $removed] \n]
close $report
utl::report "removed: [llength $removed] cells of the old cone, kept: [dict size $old_cone] that also drive other logic"

# PLACEMENT
# Each new cell starts at the mean of the placed pins on its nets, which the
# cells placed before it join, and is legalized with every other cell locked.
set new_insts {}
foreach cell $eco_cells {
    lappend new_insts [$block findInst [lindex $cell 0]]
}
set placed {}
for {set round 0} {$round < 3} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[lsearch -exact $new_insts $other_inst] >= 0 && [lsearch -exact $placed $other_inst] < 0} continue
                lassign [$other getAvgXY] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} continue
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
        if {[lsearch -exact $placed $inst] < 0} {
            lappend placed $inst
        }
    }
}
if {[llength $placed] != [llength $new_insts]} {
    utl::error FLW 405 "[expr {[llength $new_insts] - [llength $placed]}] new cells have no placed neighbour"
}

global_route -start_incremental
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# TIMING OF THE NEW PATHS
# Nets that kept their pins keep their extraction, and the timer estimates
# the others from the global route.
report_cone_paths placed $eco_roots
report_corners function_eco_placed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/function_eco_placed_electrical.rpt

# CONE REPAIR
# Only the new cells and their nets may be resized or buffered, and every
# other cell and net is held. Setup aims at 0.4 ns, past the release's worst
# sign-off path (0.35 ns), so that the cone does not bind the top; the
# repair reached 0.34 ns on this cone.
repair_cone $new_insts
report_cone_paths repaired $eco_roots
report_corners function_eco_repaired

# ECO ROUTE
eco_route function_eco

save_checkpoint function_eco
write_new_cells $start_cells $reports/function_eco_cells.rpt
set report [open $reports/function_eco_touched.rpt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report
