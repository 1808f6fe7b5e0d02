set clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/eco.tcl
run_hook lane_$eco_result

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set db [ord::get_db]

# Sign-off holds clock slew to 150 ps at tt. A new form keeps 0.19 ns at ss,
# or the slew that its pins had up to 0.2 ns: forms at 0.2 ns left one leaf
# 0.5 ps over that limit.
set clock_slew 0.19

# TREE CELLS
proc input_pin {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc output_pin {inst} {
    foreach name {X Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc driver {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} {
                return [$pin getInst]
            }
        }
    }
    return NULL
}

proc timer_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc latest {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

proc worst_slew {pins} {
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return $slew
}

# ROUTED LEAF ARRIVALS
# Each leaf is measured on the routed database's own extraction at the slow
# corner's maximum RC, as the latest arrival of its registers. A leaf's parent
# is the gate or stand-in above it, past any delay cells, and a delay cell is
# the leaf's own when it drives that leaf alone.
read_spef $::env(RESULTS_DIR)/${checkpoint}_ss_100C_1v60.spef
set_propagated_clock [all_clocks]

set leaves {}
foreach inst [$block getInsts] {
    if {[string match clk_leaf_* [$inst getName]]} {
        lappend leaves $inst
    }
}
set registers [dict create]
set parents [dict create]
set children [dict create]
set delays [dict create]
foreach leaf $leaves {
    set pins {}
    foreach iterm [[[output_pin $leaf] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend pins [timer_pin $iterm]
        }
    }
    dict set registers $leaf $pins
    set above [driver [input_pin $leaf]]
    set own ""
    if {[string match clk_delay_* [$above getName]] && [llength [[[output_pin $above] getNet] getITerms]] == 2} {
        set own $above
    }
    while {$above ne "NULL" && [string match clk_delay_* [$above getName]]} {
        set above [driver [input_pin $above]]
    }
    dict set delays $leaf $own
    dict set parents $leaf $above
    dict lappend children $above $leaf
}
set original_delays $delays

proc leaf_arrivals {} {
    set arrivals [dict create]
    foreach leaf $::leaves {
        dict set arrivals $leaf [latest [dict get $::registers $leaf]]
    }
    return $arrivals
}
set arrivals [leaf_arrivals]
set routed_first [tcl::mathfunc::min {*}[dict values $arrivals]]
set routed_last [tcl::mathfunc::max {*}[dict values $arrivals]]

# WINDOW
# The window of 0.12 ns that holds the most registers.
set width 0.12
set entries [lsort -real -index 1 [lmap leaf $leaves {
    list $leaf [dict get $arrivals $leaf] [llength [dict get $registers $leaf]]
}]]
set most 0
set held 0
set next 0
foreach entry $entries {
    set start [lindex $entry 1]
    while {$next < [llength $entries] && [lindex $entries $next 1] <= $start + $width} {
        incr held [lindex $entries $next 2]
        incr next
    }
    if {$held > $most} {
        set most $held
        set low $start
    }
    incr held -[lindex $entry 2]
}
set high [expr {$low + $width}]
set center [expr {$low + $width / 2}]

proc distance_out {arrival} {
    expr {$arrival < $::low ? $::low - $arrival : ($arrival > $::high ? $arrival - $::high : 0.0)}
}

set outside_leaves [lmap leaf $leaves {
    if {[distance_out [dict get $arrivals $leaf]] == 0.0} continue
    set leaf
}]
utl::report [format "routed leaves %.3f to %.3f ns, window %.3f to %.3f ns holds %d of %d registers" \
    $routed_first $routed_last $low $high $most [llength [join [dict values $registers]]]]

remove_fillers
global_route -start_incremental
set start_masters [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_masters $inst [[$inst getMaster] getName]
    dict set start_places $inst [$inst getLocation]
}

# ROWS
# The balance places its own cells: a resized cell within the gap around it
# and a new delay cell in the nearest gap, so that each trial is timed where
# the cell will stand. A resized leaf that the legalizer moved 40 um away
# came out 0.1 ns later than its trial, since its routed nets kept the
# extraction of the old place while it was tried.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_spans [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orients [$box yMin] [$row getOrient]
}
set used [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $site_width : 0}]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict set used $y $inst [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
}

proc occupy {inst} {
    set box [$inst getBBox]
    dict set ::used [$box yMin] $inst [list [$box xMin] [$box xMax]]
}

proc release {inst} {
    dict unset ::used [[$inst getBBox] yMin] $inst
}

# Free space in a row from x: {left right}, the bounds of the gap around it.
proc gap_at {y x {self ""}} {
    lassign [dict get $::row_spans $y] left right
    dict for {inst span} [dict get $::used $y] {
        if {$inst eq $self} continue
        lassign $span low high
        if {$high <= $x} {
            set left [expr {max($left, $high)}]
        } elseif {$low >= $x} {
            set right [expr {min($right, $low)}]
        } else {
            return [list $x $x]
        }
    }
    list $left $right
}

proc resize {inst master} {
    if {[[$inst getMaster] getName] eq $master} {
        return 1
    }
    set width [[$::db findMaster $master] getWidth]
    lassign [dict get $::start_places $inst] x y
    set box [$inst getBBox]
    lassign [gap_at $y [$box xMin] $inst] left right
    if {$right - $left < $width} {
        return 0
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$::db findMaster $master]
    $inst setDoNotTouch $kept
    $inst setLocation [expr {max($left, min($x, $right - $width))}] $y
    occupy $inst
    return 1
}

# The place nearest a point for a cell of a width, in the point's row or the
# two rows on either side.
proc free_place {x y width} {
    set best ""
    set best_distance 1e12
    for {set row [expr {$y - 2 * $::row_height}]} {$row <= $y + 2 * $::row_height} {incr row $::row_height} {
        if {![dict exists $::row_spans $row]} continue
        lassign [dict get $::row_spans $row] start end
        set edges [list [list $start $start]]
        lappend edges {*}[lsort -integer -index 0 [dict values [dict get $::used $row]]] [list $end $end]
        for {set i 1} {$i < [llength $edges]} {incr i} {
            set low [lindex $edges [expr {$i - 1}] 1]
            set high [lindex $edges $i 0]
            if {$high - $low < $width} continue
            set place [expr {$start + round(($x - $width / 2.0 - $start) / double($::site_width)) * $::site_width}]
            set place [expr {max($low, min($place, $high - $width))}]
            set distance [expr {abs($place + $width / 2.0 - $x) + abs($row - $y)}]
            if {$distance < $best_distance} {
                set best [list $place $row]
                set best_distance $distance
            }
        }
    }
    return $best
}

# GATES AND STAND-INS
# Each gate and stand-in above a leaf outside the window tries its sizes,
# each with every size of the leaves below it, and keeps the set that brings
# its furthest leaf in most, then the most registers, within the clock slew
# that they had or 0.19 ns. The leaves are sized with their gate because its
# delay follows their input pins: tried alone, clk_leaf_426 stayed 0.035 ns
# early, since a smaller gate broke the slew and every later form of the leaf
# moved its sibling out of the window.
proc parent_cost {parent} {
    set worst 0.0
    set cost 0.0
    foreach leaf [dict get $::children $parent] {
        set pins [dict get $::registers $leaf]
        set distance [distance_out [latest $pins]]
        set worst [expr {max($worst, $distance)}]
        set cost [expr {$cost + [llength $pins] * $distance}]
    }
    list $worst $cost
}

proc cost_below {cost best} {
    lassign $cost worst sum
    lassign $best best_worst best_sum
    expr {$worst < $best_worst - 0.001 || ($worst <= $best_worst + 0.001 && $sum < $best_sum - 0.001)}
}

proc parent_slew_pins {parent} {
    set pins {}
    foreach leaf [dict get $::children $parent] {
        lappend pins {*}[dict get $::registers $leaf] [timer_pin [input_pin $leaf]]
        set delay [dict get $::delays $leaf]
        if {$delay ne ""} {
            lappend pins [timer_pin [input_pin $delay]]
        }
    }
    return $pins
}

# Every set of leaf sizes below a parent, each set a list of masters.
proc leaf_size_sets {leaves} {
    set sets {{}}
    foreach leaf $leaves {
        set sets [concat {*}[lmap set $sets {
            lmap size $::leaf_sizes { linsert $set end sky130_fd_sc_hd__$size }
        }]]
    }
    return $sets
}

proc resize_all {insts masters} {
    foreach inst $insts master $masters {
        if {![resize $inst $master]} {
            return 0
        }
    }
    return 1
}

set leaf_sizes {buf_12 buf_8 clkbuf_16 buf_6 clkbuf_8 buf_4 clkbuf_4 buf_2 clkbuf_2 clkbuf_1}
set gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set stand_in_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set outside_parents [lsort -unique [lmap leaf $outside_leaves { dict get $parents $leaf }]]
set resized 0
set tried 0
foreach parent $outside_parents {
    set master [[$parent getMaster] getName]
    if {[string match *__sdlclkp_* $master]} {
        set sizes $gate_sizes
    } elseif {[string match clk_plain_* [$parent getName]]} {
        set sizes $stand_in_sizes
    } else {
        continue
    }
    incr tried
    set below [dict get $children $parent]
    set slew_pins [parent_slew_pins $parent]
    set slew_limit [expr {max($::clock_slew, min(0.2, [worst_slew $slew_pins]))}]
    set current [concat [list $master] [lmap leaf $below { [$leaf getMaster] getName }]]
    set best $current
    set best_cost [parent_cost $parent]
    foreach size $sizes {
        if {![resize $parent $size]} continue
        foreach set [leaf_size_sets $below] {
            if {![resize_all $below $set] || [worst_slew $slew_pins] > $slew_limit} continue
            set cost [parent_cost $parent]
            if {[cost_below $cost $best_cost]} {
                set best [concat [list $size] $set]
                set best_cost $cost
            }
        }
        resize_all $below [lrange $current 1 end]
    }
    resize_all [concat [list $parent] $below] $current
    resize_all [concat [list $parent] $below] $best
    if {$best ne $current} {
        incr resized
        utl::report [format "%-16s %s to %s" [$parent getName] {*}[string map {sky130_fd_sc_hd__ ""} [list $current $best]]]
    }
}
set arrivals [leaf_arrivals]
utl::report "gates and stand-ins outside: $tried, resized: $resized"

# LEAVES
# Each leaf still outside tries every form, its sizes each alone or behind a
# delay cell of three sizes, and keeps the one nearest the window's centre
# within the same slew. A form that would push a sibling under the same
# parent out of the window, or one outside further out, is refused. So is a
# form that takes the leaf past the far edge, because a delay cell adds more
# than the window: clk_leaf_305 went from 0.019 ns early to 0.010 ns late and
# became the lane's latest leaf. The delay cell comes in three sizes
# because one size left a gap of 0.17 ns between the forms of some leaves,
# which then moved from one side of the window to the other in every round.
set forms {}
foreach delay {none clkbuf_1 clkbuf_2 clkbuf_4} {
    foreach size $leaf_sizes {
        lappend forms [list sky130_fd_sc_hd__$size [string map {clk sky130_fd_sc_hd__clk} $delay]]
    }
}
set delay_count 0
set parked [dict create]

# A leaf's own delay cell that a trial takes out is parked with its input
# open, so that putting it back finds the nets that it had. A parked cell
# left on its net was counted into the trial's estimate of that net, and
# one leaf then came out 0.05 ns earlier than its trial. A net that a trial
# has changed can stay on an estimate once it is put back, which read one
# leaf 4 ps off its extraction.
proc set_delay {leaf master} {
    set delay [dict get $::delays $leaf]
    set input [input_pin $leaf]
    if {$master eq "none"} {
        if {$delay ne ""} {
            set upstream [[input_pin $delay] getNet]
            $input disconnect
            $input connect $upstream
            [input_pin $delay] disconnect
            if {$delay eq [dict get $::original_delays $leaf]} {
                dict set ::parked $leaf $delay
            } else {
                set net [[output_pin $delay] getNet]
                release $delay
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $net
            }
        }
        dict set ::delays $leaf ""
        return 1
    }
    if {$delay eq ""} {
        if {[dict exists $::parked $leaf]} {
            set delay [dict get $::parked $leaf]
            dict unset ::parked $leaf
            set net [[output_pin $delay] getNet]
            [input_pin $delay] connect [$input getNet]
            $input disconnect
            $input connect $net
        } else {
            set name clk_delay_${::eco_result}_[incr ::delay_count]
            set box [$leaf getBBox]
            set width [[$::db findMaster $master] getWidth]
            set place [free_place [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $width]
            if {$place eq ""} {
                return 0
            }
            set delay [odb::dbInst_create $::block [$::db findMaster $master] $name]
            $delay setOrient [dict get $::row_orients [lindex $place 1]]
            $delay setLocation {*}$place
            $delay setPlacementStatus PLACED
            occupy $delay
            set upstream [$input getNet]
            set net [odb::dbNet_create $::block ${name}_net]
            $net setSigType CLOCK
            [output_pin $delay] connect $net
            [input_pin $delay] connect $upstream
            $input disconnect
            $input connect $net
        }
        dict set ::delays $leaf $delay
    }
    resize $delay $master
}

proc crosses {before after} {
    expr {($before < $::low && $after > $::high) || ($before > $::high && $after < $::low)}
}

proc delay_master {leaf} {
    set delay [dict get $::delays $leaf]
    expr {$delay eq "" ? "none" : [[$delay getMaster] getName]}
}

# A new delay cell comes out before the leaf is resized and goes back in the
# nearest gap after, since it may stand in the room that a smaller leaf left.
proc set_form {leaf form} {
    lassign $form size delay_cell
    set delay [dict get $::delays $leaf]
    if {$delay ne "" && ($delay_cell eq "none" || $delay ne [dict get $::original_delays $leaf])} {
        set_delay $leaf none
    }
    expr {[resize $leaf $size] && [set_delay $leaf $delay_cell]}
}

proc leaf_slew_pins {leaf} {
    set pins [concat [dict get $::registers $leaf] [list [timer_pin [input_pin $leaf]]]]
    set delay [dict get $::delays $leaf]
    if {$delay ne ""} {
        lappend pins [timer_pin [input_pin $delay]]
    }
    return $pins
}

# SECOND DELAY
# A leaf of few registers below an early tap stays early at its latest form,
# one clock buffer and its delay cell: the cell has no room to grow where it
# stands, and no other form is later within the slew. Such a leaf tries a
# second delay cell in front of its own, in the nearest gap, with each of
# its sizes behind both.
proc add_front {leaf master} {
    set delay [dict get $::delays $leaf]
    set box [$delay getBBox]
    set width [[$::db findMaster $master] getWidth]
    set place [free_place [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $width]
    if {$place eq ""} {
        return ""
    }
    set name clk_delay_${::eco_result}_[incr ::delay_count]
    set front [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $front setOrient [dict get $::row_orients [lindex $place 1]]
    $front setLocation {*}$place
    $front setPlacementStatus PLACED
    occupy $front
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    set input [input_pin $delay]
    set upstream [$input getNet]
    [output_pin $front] connect $net
    [input_pin $front] connect $upstream
    $input disconnect
    $input connect $net
    return $front
}

proc remove_front {leaf front} {
    set input [input_pin [dict get $::delays $leaf]]
    set net [$input getNet]
    $input disconnect
    $input connect [[input_pin $front] getNet]
    release $front
    odb::dbInst_destroy $front
    odb::dbNet_destroy $net
}

# Siblings are held to their distance outside the window before the leaf's
# trials. Only the ones inside were held at first, and a leaf then undid its
# gate's choice of sizes for both leaves in every round: clk_leaf_543 went back
# to a smaller size and left clk_leaf_544 0.036 ns early.
proc siblings_kept {siblings} {
    dict for {sibling before} $siblings {
        set after [distance_out [latest [dict get $::registers $sibling]]]
        if {$after > ($before > 0.0 ? $before + 0.001 : 0.0)} {
            return 0
        }
    }
    return 1
}

proc try_front {leaf siblings slew_limit} {
    set pins [dict get $::registers $leaf]
    set current [[$leaf getMaster] getName]
    set best_distance [expr {abs([latest $pins] - $::center)}]
    set best ""
    foreach master {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1} {
        set front [add_front $leaf $master]
        if {$front eq ""} continue
        foreach size $::leaf_sizes {
            if {![resize $leaf sky130_fd_sc_hd__$size]} continue
            set distance [expr {abs([latest $pins] - $::center)}]
            set slew [worst_slew [concat [leaf_slew_pins $leaf] [list [timer_pin [input_pin $front]]]]]
            if {$distance >= $best_distance - 0.002 || $slew > $slew_limit || [latest $pins] > $::high} continue
            if {[siblings_kept $siblings]} {
                set best [list $master sky130_fd_sc_hd__$size]
                set best_distance $distance
            }
        }
        remove_front $leaf $front
    }
    if {$best eq ""} {
        resize $leaf $current
        return ""
    }
    resize $leaf [lindex $best 1]
    add_front $leaf [lindex $best 0]
}

# Leaves under one gate load its net, so they are tried in batches of one
# leaf a parent, each batch keeping its choice before the next.
set remaining [lmap leaf $leaves {
    if {[distance_out [dict get $arrivals $leaf]] == 0.0} continue
    set leaf
}]
set rank [dict create]
set batches [dict create]
foreach leaf $remaining {
    set parent [dict get $parents $leaf]
    dict incr rank $parent
    dict lappend batches [dict get $rank $parent] $leaf
}
foreach leaf $remaining {
    $leaf setDoNotTouch 0
    if {[dict get $delays $leaf] ne ""} {
        [dict get $delays $leaf] setDoNotTouch 0
    }
}
set fronts 0
dict for {index batch} $batches {
    foreach leaf $batch {
        set pins [dict get $registers $leaf]
        set siblings [dict create]
        foreach sibling [dict get $children [dict get $parents $leaf]] {
            if {$sibling ne $leaf} {
                dict set siblings $sibling [distance_out [latest [dict get $registers $sibling]]]
            }
        }
        set slew_limit [expr {max($::clock_slew, min(0.2, [worst_slew [leaf_slew_pins $leaf]]))}]
        set current [list [[$leaf getMaster] getName] [delay_master $leaf]]
        set best $current
        set best_distance [expr {abs([latest $pins] - $center)}]
        foreach form $forms {
            if {$form eq $current || ![set_form $leaf $form]} continue
            set distance [expr {abs([latest $pins] - $center)}]
            if {$distance >= $best_distance - 0.002 || [worst_slew [leaf_slew_pins $leaf]] > $slew_limit} continue
            if {[crosses [dict get $arrivals $leaf] [latest $pins]]} continue
            if {[siblings_kept $siblings]} {
                set best $form
                set best_distance $distance
            }
        }
        if {![set_form $leaf $best] && ![set_form $leaf $current]} {
            utl::error FLW 400 "[$leaf getName] has no room left for its own form"
        }
        if {[latest $pins] < $low && [dict get $delays $leaf] ne ""} {
            set front [try_front $leaf $siblings $slew_limit]
            if {$front ne ""} {
                incr fronts
                set best [list [[$leaf getMaster] getName] "[delay_master $leaf] after [[$front getMaster] getName]"]
            }
        }
        if {$best ne $current} {
            utl::report [format "%-16s %s, delay %s to %s, delay %s: %.3f to %.3f ns" [$leaf getName] \
                {*}[string map {sky130_fd_sc_hd__ ""} [concat $current $best]] [dict get $arrivals $leaf] [latest $pins]]
        }
    }
}

# Parked delay cells that stayed out are removed.
set removed 0
dict for {leaf delay} $parked {
    set net [[output_pin $delay] getNet]
    release $delay
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    incr removed
}

# CHANGES
set changed [dict create]
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_masters $inst]} {
        dict set changed $inst 1
        incr added
    } elseif {[dict get $start_masters $inst] ne [[$inst getMaster] getName]} {
        dict set changed $inst 1
    }
}
foreach leaf $remaining {
    if {[dict get $delays $leaf] ne [dict get $original_delays $leaf]} {
        dict set changed $leaf 1
    }
    $leaf setDoNotTouch 1
}
dict for {inst flag} $changed {
    $inst setDoNotTouch 1
}
set arrivals [leaf_arrivals]
set expected_outside [llength [lmap leaf $leaves {
    if {[distance_out [dict get $arrivals $leaf]] == 0.0} continue
    set leaf
}]]
utl::report [format "leaves outside %d, expected after the edits %d; expected leaves %.3f to %.3f ns" \
    [llength $outside_leaves] $expected_outside [tcl::mathfunc::min {*}[dict values $arrivals]] \
    [tcl::mathfunc::max {*}[dict values $arrivals]]]

set summary [format "%s: routed leaves %.3f to %.3f ns, leaves outside %d, gates and stand-ins outside %d / resized %d, cells changed or added %d (delay cells added %d, of them second delays %d, removed %d)" \
    $eco_result $routed_first $routed_last [llength $outside_leaves] $tried $resized [dict size $changed] $added $fronts $removed]
utl::report $summary
set report [open $::env(REPORTS_DIR)/${eco_result}_balance.rpt w]
puts $report $summary
close $report

# LEGALIZE
# Only the changed cells move: every other cell is locked while they are
# legalized, since a moved cell would leave its routed wires behind.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# WIRES
foreach inst [dict keys $changed] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental

# ECO ROUTE
eco_route $eco_result met4

save_checkpoint $eco_result
