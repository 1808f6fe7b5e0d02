# The kit names each scan flop after its plain twin with a leading s (dfrtp and
# sdfrtp, edfxtp and sedfxtp). Returns NULL for a master that has none.
proc scan_twin {master} {
    set name [$master getName]
    if {![regexp {^(.*__)(e?df[a-z0-9_]+)$} $name -> prefix cell]} {
        return NULL
    }
    return [[ord::get_db] findMaster $prefix\s$cell]
}

proc find_port_net {port_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
        utl::error FLW 10 "no port $port_name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $port connect $net
    }
    return $net
}

# Every flop becomes its scan twin, with its scan enable on the given port. The
# scan data pins stay open until the chains are stitched.
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set enable [find_port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq "NULL"} continue

        # The twin has two pins more, which the database cannot swap in place, so
        # a new cell takes over the old one's name, place and nets.
        set name [$inst getName]
        $inst rename $name\_plain
        set flop [odb::dbInst_create $block $twin $name]
        $flop setOrient [$inst getOrient]
        $flop setLocation {*}[$inst getLocation]
        $flop setPlacementStatus [$inst getPlacementStatus]
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL"} continue
            [$flop findITerm [[$pin getMTerm] getName]] connect $net
        }
        odb::dbInst_destroy $inst
        [$flop findITerm SCE] connect $enable
        incr swapped
    }
    utl::report "scan flops: $swapped"
    return $swapped
}

# Synthesis ties the test enable of the clock gates that it infers low, and
# only the gates written in the RTL have scan_en there. Every gate takes the
# port's net, and a tie cell left driving nothing goes with its net.
proc scan_clock_gates {enable_port} {
    set block [ord::get_db_block]
    set enable [find_port_net $enable_port]
    set old_nets {}
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SCE]
        set net [$pin getNet]
        if {$net eq $enable} continue
        if {$net ne "NULL"} {
            lappend old_nets $net
        }
        $pin connect $enable
        incr moved
    }

    set removed 0
    foreach net [lsort -unique $old_nets] {
        if {[llength [$net getBTerms]] > 0} continue
        set pins [$net getITerms]
        if {[llength $pins] != 1} continue
        set tie [[lindex $pins 0] getInst]
        if {![string match *__conb_* [[$tie getMaster] getName]]} continue
        [lindex $pins 0] disconnect
        odb::dbNet_destroy $net
        if {[llength [lsearch -all -inline -not [lmap pin [$tie getITerms] { $pin getNet }] NULL]] == 0} {
            odb::dbInst_destroy $tie
            incr removed
        }
    }
    utl::report "clock gates moved to $enable_port: $moved, tie cells removed: $removed"
}

# Stops the stage where any clock gate's test enable is not the port's net.
proc check_scan_clock_gates {enable_port} {
    set block [ord::get_db_block]
    set enable [find_port_net $enable_port]
    set gates 0
    set wrong {}
    foreach inst [$block getInsts] {
        if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
        incr gates
        if {[[$inst findITerm SCE] getNet] ne $enable} {
            lappend wrong [$inst getName]
        }
    }
    if {[llength $wrong] > 0} {
        utl::error FLW 13 "[llength $wrong] of $gates clock gates have no $enable_port on SCE, first [lindex $wrong 0]"
    }
    utl::report "clock gates with $enable_port on SCE: $gates of $gates"
}

proc cell_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in bands parallel to the pin edge, each band walked in the other
# direction from the last, starting at the edge (outward) or far from it.
proc serpentine {flops along away band outward} {
    set keyed {}
    foreach flop $flops {
        set center [cell_center $flop]
        set distance [lindex $center $away]
        lappend keyed [list [expr {int($distance / $band)}] [lindex $center $along] $flop]
    }
    set order [expr {$outward ? "-increasing" : "-decreasing"}]
    set result {}
    set forward 1
    set bands [lsort -integer -unique [lmap entry $keyed { lindex $entry 0 }]]
    foreach index [lsort -integer $order $bands] {
        set members [lsearch -all -inline -index 0 -integer $keyed $index]
        set direction [expr {$forward ? "-increasing" : "-decreasing"}]
        foreach entry [lsort -real $direction -index 1 $members] {
            lappend result [lindex $entry 2]
        }
        set forward [expr {!$forward}]
    }
    return $result
}

proc connect_scan_data {flop net} {
    [$flop findITerm SCD] connect $net
}

proc output_net {flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$flop getName]\_scan]
        $q connect $net
    }
    return $net
}

# The constant that drives a scan output in the netlist gives way to the chain.
proc drive_scan_out {port_name net} {
    set port [[ord::get_db_block] findBTerm $port_name]
    set old [$port getNet]
    $port connect $net
    if {$old eq "NULL"} return
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match *__conb_* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
}

# Stitches the rising-edge flops of one clock into chains, one for each pair of
# scan ports, by location. The flops are cut into strips across the edge that
# holds the ports, one strip a chain, and each chain runs out from the edge and
# back, so that both of its ends lie near its ports. No chain ends on the first
# stage of a synchronizer, where the shifted value would enter the capture path.
proc scan_stitch {clock chains {band 10.0} {avoid_last {*stage1*}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set band [expr {$band * $dbu}]

    # FLOPS OF THE CLOCK
    set flops {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    if {[llength $flops] < [llength $chains]} {
        utl::error FLW 12 "clock $clock has [llength $flops] scan flops for [llength $chains] chains"
    }

    # EDGE OF THE PORTS
    # A pin's location is the centre of its shape, inside the die, so the
    # ports' edge is the one nearest to it.
    set first_port [$block findBTerm [lindex $chains 0 0]]
    lassign [$first_port getFirstPinLocation] found x y
    set distances [list \
        [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] \
        [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
    set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set along [expr {$edge < 2 ? 1 : 0}]
    set away [expr {1 - $along}]
    set outward [expr {$edge % 2 == 0}]

    # STRIPS
    set ranked {}
    foreach chain $chains {
        set location [[$block findBTerm [lindex $chain 0]] getFirstPinLocation]
        lappend ranked [list [lindex $location [expr {$along + 1}]] $chain]
    }
    set chains [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]
    set keyed [lmap flop $flops { list [lindex [cell_center $flop] $along] $flop }]
    set sorted [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
    set count [llength $chains]
    set total [llength $sorted]

    # CHAINS
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $chains $index] in_port out_port
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set strip [lrange $sorted $first $last]
        set half [expr {[llength $strip] / 2}]
        set order [concat \
            [serpentine [lrange $strip 0 [expr {$half - 1}]] $along $away $band $outward] \
            [serpentine [lrange $strip $half end] $along $away $band [expr {!$outward}]]]
        if {[string match $avoid_last [[lindex $order end] getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }

        set net [find_port_net $in_port]
        foreach flop $order {
            connect_scan_data $flop $net
            set net [output_net $flop]
        }
        drive_scan_out $out_port $net
        lassign [[$block findBTerm $out_port] getFirstPinLocation] found port_x port_y
        lassign [cell_center [lindex $order end]] end_x end_y
        set gap [expr {(abs($end_x - $port_x) + abs($end_y - $port_y)) / $dbu}]
        utl::report [format "chain %s -> %s on %s: %d flops, last %.0f um from its port" \
            $in_port $out_port $clock [llength $order] $gap]
    }
}
