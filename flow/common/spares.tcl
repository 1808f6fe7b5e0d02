# SPARE PLAN
set spare_plan_file $::env(FLOW_DIR)/common/spare_plan.json
set spare_plan_text [read [open $spare_plan_file]]
set spare_mix {}
foreach {entry kind master count} [regexp -all -inline \
        {\{"kind": "([a-z_]+)", "master": "([A-Za-z0-9_]+)", "count": ([0-9]+)\}} $spare_plan_text] {
    lappend spare_mix $kind $master $count
}
if {![regexp "\"$::env(DESIGN_NAME)\": \\{\"placement\": \"(lattice|cover)\", \"pitch_um\": (\[0-9.\]+), \"distance_um\": (\[0-9.\]+), \"margin_um\": (\[0-9.\]+)\[^\}\]*\\}" \
        $spare_plan_text -> spare_placement spare_pitch spare_distance spare_margin] || [llength $spare_mix] == 0} {
    utl::error FLW 300 "no spare plan for $::env(DESIGN_NAME) in $spare_plan_file"
}

# Group extent around its centre, in um: four rows of cells, so that a group
# fits the 17 um between the halos of two lanes
set spare_half_width 9.0
set spare_half_height 5.5

proc spare_um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spare_in_box {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Moves a centre out of every keep-out, to the nearest free point on a keep-out's
# edge, and into the core.
proc spare_free_point {x y keepouts core} {
    lassign $core cx0 cy0 cx1 cy1
    set x [expr {min(max($x, $cx0 + $::spare_half_width), $cx1 - $::spare_half_width)}]
    set y [expr {min(max($y, $cy0 + $::spare_half_height), $cy1 - $::spare_half_height)}]
    set candidates [list [list $x $y]]
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        lappend candidates [list [expr {$x0 - $::spare_half_width - 1}] $y] [list [expr {$x1 + $::spare_half_width + 1}] $y] \
            [list $x [expr {$y0 - $::spare_half_height - 1}]] [list $x [expr {$y1 + $::spare_half_height + 1}]]
    }
    set best {}
    foreach point $candidates {
        lassign $point px py
        if {$px < $cx0 + $::spare_half_width || $px > $cx1 - $::spare_half_width ||
            $py < $cy0 + $::spare_half_height || $py > $cy1 - $::spare_half_height} continue
        set blocked 0
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$px + $::spare_half_width > $x0 && $px - $::spare_half_width < $x1 &&
                $py + $::spare_half_height > $y0 && $py - $::spare_half_height < $y1} {
                set blocked 1
                break
            }
        }
        if {$blocked} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    if {$best eq {}} {
        utl::error FLW 301 "no free point for a spare group near ($x, $y)"
    }
    lrange $best 1 2
}

proc spare_logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
        if {[regexp {__(fill|tap|decap|diode)} [$master getName]]} continue
        set box [$inst getBBox]
        lappend cells [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return $cells
}

# CENTRES
# On the lane a checkerboard lattice of the plan's pitch covers the whole core,
# since a lattice point is at most one pitch from any point in Manhattan
# distance. At the top, whose logic lies in bands and channels between the
# macros, a greedy cover picks free points of a square grid of the plan's
# pitch until every cell has a group within the plan's distance less a margin.
proc spare_lattice {cells core keepouts} {
    lassign $core cx0 cy0 cx1 cy1
    set pitch $::spare_pitch
    set used {}
    foreach cell $cells {
        lassign $cell x y
        set a0 [expr {int(floor(($x - $cx0) / $pitch))}]
        set b0 [expr {int(floor(($y - $cy0) / $pitch))}]
        set best {}
        foreach a [list $a0 [expr {$a0 + 1}]] {
            foreach b [list $b0 [expr {$b0 + 1}]] {
                if {($a + $b) % 2} continue
                set distance [expr {abs($cx0 + $a * $pitch - $x) + abs($cy0 + $b * $pitch - $y)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $a $b]
                }
            }
        }
        dict set used "[lindex $best 1],[lindex $best 2]" 1
    }
    set centers {}
    foreach key [lsort -dictionary [dict keys $used]] {
        lassign [split $key ,] a b
        lappend centers [spare_free_point [expr {$cx0 + $a * $pitch}] [expr {$cy0 + $b * $pitch}] $keepouts $core]
    }
    return $centers
}

proc spare_blocked {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x + $::spare_half_width > $x0 && $x - $::spare_half_width < $x1 &&
            $y + $::spare_half_height > $y0 && $y - $::spare_half_height < $y1} {
            return 1
        }
    }
    return 0
}

# Besides the cells, every free grid point is a target, so that a cell that a
# later repair puts anywhere outside the macros is within one pitch of one.
proc spare_cover {cells core keepouts mouths reach seeds} {
    lassign $core cx0 cy0 cx1 cy1
    set candidates {}
    for {set x [expr {$cx0 + $::spare_half_width}]} {$x <= $cx1 - $::spare_half_width} {set x [expr {$x + $::spare_pitch}]} {
        for {set y [expr {$cy0 + $::spare_half_height}]} {$y <= $cy1 - $::spare_half_height} {set y [expr {$y + $::spare_pitch}]} {
            if {[spare_blocked $x $y $keepouts]} continue
            lappend cells [list $x $y]
            if {![spare_blocked $x $y $mouths]} {
                lappend candidates [list $x $y]
            }
        }
    }

    set count [llength $cells]
    for {set c 0} {$c < [llength $candidates]} {incr c} {
        set cover($c) {}
    }
    for {set i 0} {$i < $count} {incr i} {
        set owners($i) {}
        set covered($i) 0
    }
    set c 0
    foreach candidate $candidates {
        lassign $candidate x y
        set i 0
        foreach cell $cells {
            if {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) <= $reach} {
                lappend cover($c) $i
                lappend owners($i) $c
            }
            incr i
        }
        set gain($c) [llength $cover($c)]
        incr c
    }

    set centers $seeds
    set left $count
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $cells $i] x y
        foreach seed $seeds {
            if {abs([lindex $seed 0] - $x) + abs([lindex $seed 1] - $y) <= $reach} {
                set covered($i) 1
                incr left -1
                foreach owner $owners($i) {
                    incr gain($owner) -1
                }
                break
            }
        }
    }
    while {$left > 0} {
        set best -1
        foreach c [array names gain] {
            if {$best < 0 || $gain($c) > $gain($best) || ($gain($c) == $gain($best) && $c < $best)} {
                set best $c
            }
        }
        if {$best < 0 || $gain($best) == 0} break
        lappend centers [lindex $candidates $best]
        foreach i $cover($best) {
            if {$covered($i)} continue
            set covered($i) 1
            incr left -1
            foreach owner $owners($i) {
                incr gain($owner) -1
            }
        }
    }
    return $centers
}

# INSERTION
proc insert_spares {halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_box [$block getCoreArea]
    set core [list [spare_um [$core_box xMin]] [spare_um [$core_box yMin]] [spare_um [$core_box xMax]] [spare_um [$core_box yMax]]]

    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[spare_um [$box xMin]] - $halo}] [expr {[spare_um [$box yMin]] - $halo}] \
                              [expr {[spare_um [$box xMax]] + $halo}] [expr {[spare_um [$box yMax]] + $halo}]]
    }
    set macros $keepouts
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend keepouts [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
        }
    }
    # Repair's new buffers may stand over a macro until they are legalized.
    set cells {}
    foreach cell [spare_logic_cells $block] {
        set inside 0
        foreach box $macros {
            if {[spare_in_box {*}$cell $box]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend cells $cell
        }
    }
    set reach [expr {$::spare_distance - $::spare_margin}]
    if {$::spare_placement eq "lattice"} {
        set centers [spare_lattice $cells $core $keepouts]
    } else {
        # CHANNELS
        # Groups at the channels' mouths crowded the wires that pass them, and
        # the reset paths into the collector band then missed recovery by up
        # to 3.7 ns at global route. Each channel's soft blockage therefore
        # keeps groups 60 um off. Every gap of the lanes' row, the channels
        # and both ends, gets one group at its middle instead, for the
        # repeaters that repair puts there.
        set mouths {}
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            lappend mouths [list [expr {[spare_um [$box xMin]] - 60.0}] [expr {[spare_um [$box yMin]] - 60.0}] \
                                [expr {[spare_um [$box xMax]] + 60.0}] [expr {[spare_um [$box yMax]] + 60.0}]]
        }
        set lanes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fit_lane"} {
                set box [$inst getBBox]
                lappend lanes [list [spare_um [$box xMin]] [spare_um [$box xMax]] [spare_um [$box yMin]] [spare_um [$box yMax]]]
            }
        }
        set seeds {}
        set west [lindex $core 0]
        foreach lane [concat [lsort -real -index 0 $lanes] [list [list [lindex $core 2] {} {} {}]]] {
            lassign $lane x0 x1 y0 y1
            if {$x0 - $west > 2 * $halo + 10.0} {
                lappend seeds [list [expr {($west + $x0) / 2.0}] [expr {([lindex [lindex $lanes 0] 2] + [lindex [lindex $lanes 0] 3]) / 2.0}]]
            }
            set west $x1
        }
        set centers [spare_cover $cells $core $keepouts $mouths $reach $seeds]
    }

    # A cell still out of reach gets a group at the nearest free point.
    set added 0
    foreach cell $cells {
        lassign $cell x y
        set nearest 1e9
        foreach center $centers {
            set nearest [expr {min($nearest, abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y))}]
        }
        if {$nearest > $reach} {
            set center [spare_free_point $x $y $keepouts $core]
            if {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y) > $reach} {
                utl::error FLW 303 "no free point within [format %.0f $reach] um of the cell at ([format %.1f $x], [format %.1f $y])"
            }
            lappend centers $center
            incr added
        }
    }
    utl::report "spare groups: [llength $centers] by $::spare_placement at [format %.0f $::spare_pitch] um, $added more for cells beyond [format %.0f $reach] um"

    set row_width 17.5
    set group 0
    foreach center $centers {
        lassign $center x y
        set prefix [format spare_g%02d $group]
        set rows {}
        set row {}
        set width 0.0
        foreach {kind master count} $::spare_mix {
            set cell_master [[ord::get_db] findMaster $master]
            set cell_width [spare_um [$cell_master getWidth]]
            for {set k 0} {$k < $count} {incr k} {
                if {$width + $cell_width > $row_width && $row ne {}} {
                    lappend rows [list $width $row]
                    set row {}
                    set width 0.0
                }
                lappend row [list $kind $cell_master ${prefix}_$kind$k]
                set width [expr {$width + $cell_width}]
            }
        }
        lappend rows [list $width $row]

        set low [odb::dbNet_create $block ${prefix}_lo]
        set bottom [expr {$y - 1.36 * [llength $rows]}]
        set tied {}
        set members {}
        foreach item $rows {
            lassign $item width row
            set left [expr {$x - $width / 2.0}]
            foreach cell $row {
                lassign $cell kind cell_master name
                set inst [odb::dbInst_create $block $cell_master $name]
                if {$kind eq "tie"} {
                    [$inst findITerm LO] connect $low
                } else {
                    lappend tied $inst
                }
                $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
                $inst setPlacementStatus PLACED
                lappend members $inst
                set left [expr {$left + [spare_um [$cell_master getWidth]]}]
            }
            set bottom [expr {$bottom + 2.72}]
        }
        foreach inst $tied {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        }
        foreach inst $members {
            $inst setDoNotTouch 1
        }
        $low setDoNotTouch 1
        incr group
    }
}

# RECORD
# After the stage's last legalization the spares are locked where they stand,
# and the record lists them for the routed check.
proc lock_spares {} {
    set block [ord::get_db_block]
    set orients {R0 N R180 S MY FN MX FS}
    set record [open $::env(RESULTS_DIR)/spares.txt w]
    puts $record "# group instance master kind x_um y_um orient"
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend spares [list [$inst getName] $inst]
        }
    }
    set count 0
    foreach item [lsort -dictionary -index 0 $spares] {
        set inst [lindex $item 1]
        if {![regexp {^spare_(g[0-9]+)_([a-z_]+?)[0-9]+$} [$inst getName] -> group kind]} {
            utl::error FLW 302 "[$inst getName] is not a spare's name"
        }
        $inst setPlacementStatus LOCKED
        lassign [$inst getLocation] x y
        puts $record [format "%s %s %s %s %.3f %.3f %s" $group [$inst getName] [[$inst getMaster] getName] $kind \
                          [spare_um $x] [spare_um $y] [dict get $orients [$inst getOrient]]]
        incr count
    }
    close $record
    utl::report "spare cells locked: $count"
}
