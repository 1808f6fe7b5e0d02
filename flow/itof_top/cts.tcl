set checkpoint place
set corners {slow fast}
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/clock.tcl
run_hook cts

set_routing_layers -signal met1-met5 -clock met3-met5
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_wire_rc -clock -layers {met4 met5}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_cells {}

proc box_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Places a trunk buffer at a point given in microns, fed from the input net,
# and returns the net that it drives. The net takes a name of its own, since a
# netlist reader refuses a net and an instance of one name.
proc trunk_buffer {name x y input} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    $inst setLocation [expr {round($x * $::dbu) - [$::trunk_master getWidth] / 2}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend ::trunk_cells $inst
    return $output
}

# CLOCK GATES
set gates [upsize_clock_gates]

# SINKS OF CLK
# The lanes' clock pins get taps of their own, and so does every clock gate,
# whose branch can then start early enough to be balanced against the plain
# registers. The registers and SRAM clock pins are split into bands at the top
# edge of the lanes and at the middle of each SRAM row.
set clock_net [[$block findBTerm clk] getNet]
set lane_top 0.0
set sram_rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fit_lane"} {
        set lane_top [expr {max($lane_top, [$box yMax] / double($dbu))}]
    } elseif {[[$inst getMaster] isBlock]} {
        lappend sram_rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
}
set sram_rows [lsort -real -unique $sram_rows]
set band_limits [concat $lane_top $sram_rows]

set lane_pins {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    $iterm disconnect
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "fit_lane"} {
        lappend lane_pins [list [lindex [box_center [$iterm getBBox]] 0] $iterm]
        continue
    }
    set y [lindex [box_center [$iterm getBBox]] 1]
    set band 0
    foreach limit $band_limits {
        if {$y >= $limit} {
            incr band
        }
    }
    if {[string match *__sdlclkp_* $master]} {
        lappend tap_sinks(gate[array size tap_sinks]) $iterm
    } else {
        lappend tap_sinks(band$band) $iterm
    }
}
set lane_pins [lsort -real -index 0 $lane_pins]

# DISPATCHER BAND
# The band lies between the top edge of the lanes and the lower SRAM row.
set sram_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fit_lane"} {
        set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
set trunk_y [expr {($lane_top + $sram_bottom) / 2.0}]
utl::report [format "dispatcher band %.2f to %.2f um, trunk at %.2f um" $lane_top $sram_bottom $trunk_y]

# TRUNK
# The trunk runs from the west pin along the middle of the band to the centre
# of the lanes, with a repeater at most every 900 um, and splits there into a
# west and an east branch, each feeding the taps of two lanes. Every lane pin
# is so reached through the same number of buffers over about the same wire.
lassign [box_center [[$block findBTerm clk] getBBox]] pin_x pin_y
set root_x [expr {$pin_x + 12.0}]
set net [trunk_buffer clk_trunk_root $root_x $pin_y $clock_net]
set feeds [list root $root_x $net]

set lane_xs [lmap entry $lane_pins { lindex $entry 0 }]
set center_x [expr {([lindex $lane_xs 0] + [lindex $lane_xs end]) / 2.0}]
set segments [expr {int(ceil(($center_x - $root_x) / 900.0))}]
for {set index 1} {$index < $segments} {incr index} {
    set x [expr {$root_x + $index * ($center_x - $root_x) / $segments}]
    set net [trunk_buffer clk_trunk_$index $x $trunk_y $net]
    lappend feeds trunk$index $x $net
}
set center_net [trunk_buffer clk_trunk_center $center_x $trunk_y $net]
lappend feeds center $center_x $center_net

set half [expr {[llength $lane_pins] / 2}]
set branches [list west [lrange $lane_pins 0 [expr {$half - 1}]] east [lrange $lane_pins $half end]]
set taps {}
foreach {side pins} $branches {
    set xs [lmap entry $pins { lindex $entry 0 }]
    set branch_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set branch_net [trunk_buffer clk_trunk_$side $branch_x $trunk_y $center_net]
    lappend feeds $side $branch_x $branch_net
    foreach entry $pins {
        lassign $entry x iterm
        set lane [[$iterm getInst] getName]
        set tap_net [trunk_buffer clk_tap_$lane $x [expr {$lane_top + 12.0}] $branch_net]
        $iterm connect $tap_net
    }
}

# TAPS OF THE TOP LOGIC
# Each tap stands beside the trunk buffer nearest its sinks, and its own tree
# spans the way to them. Where several stand about as near, the one closest
# to the root feeds the tap. A branch buffer is reached over a detour of up
# to 800 um, and top taps hung from it set the latest arrival, to which the
# lanes were then delayed by 0.7 ns.
# The taps of the logic south of the lanes stand among their sinks, since the
# router's estimate of a tree across the row of lanes ran 0.6 ns late. They
# share a feed at the centre, so that their wires cross the row in the middle
# channel. The west channel is full of the collector's logic, and global
# routing overflowed there. Hung from the west branch, they and the two lanes
# on it read 0.35 ns late after routing.
# Registers more than 800 um from the median of their band get a tap of their
# own, so that a few of them do not stretch a tree across the die.
proc nearest_feed {x} {
    set distances [lmap {name feed_x feed_net} $::feeds { expr {abs($feed_x - $x)} }]
    set limit [expr {[tcl::mathfunc::min {*}$distances] + 150.0}]
    foreach {name feed_x feed_net} $::feeds distance $distances {
        if {$distance <= $limit} {
            return [list $name $feed_x $feed_net]
        }
    }
}

foreach group [array names tap_sinks] {
    if {![string match band* $group]} continue
    set xs [lsort -real [lmap iterm $tap_sinks($group) { lindex [box_center [$iterm getBBox]] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set near {}
    foreach iterm $tap_sinks($group) {
        set x [lindex [box_center [$iterm getBBox]] 0]
        if {abs($x - $middle) > 800.0} {
            lappend tap_sinks($group\_[lindex [nearest_feed $x] 0]) $iterm
        } else {
            lappend near $iterm
        }
    }
    set tap_sinks($group) $near
}

# The top's taps hang from a buffer of their own beside each trunk buffer, so
# that their load does not slow the trunk on its way to the lanes.
set feed_buffers [dict create]
proc feed_net {name x net} {
    if {![dict exists $::feed_buffers $name]} {
        dict set ::feed_buffers $name [trunk_buffer clk_feed_$name $x [expr {$::trunk_y - 24.0}] $net]
    }
    dict get $::feed_buffers $name
}

set tree_nets {}
set offset 0
foreach group [lsort -dictionary [array names tap_sinks]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $tap_sinks($group) {
        lassign [box_center [$iterm getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set sink_x [expr {$sum_x / [llength $tap_sinks($group)]}]
    set sink_y [expr {$sum_y / [llength $tap_sinks($group)]}]
    lassign [nearest_feed $sink_x] name feed_x feed_net
    if {$sink_y < $lane_top} {
        lassign [list south $center_x $center_net] name feed_x feed_net
    }
    set feed_net [feed_net $name $feed_x $feed_net]
    set tap_y [expr {$trunk_y + ($offset % 2 ? -12.0 : 12.0)}]
    set tap_x [expr {$feed_x + 8.0 * ($offset / 2 % 6 - 2.5)}]
    if {$sink_y < $lane_top} {
        set tap_x $sink_x
        set tap_y $sink_y
    }
    set tap_net [trunk_buffer clk_tap_$group $tap_x $tap_y $feed_net]
    foreach iterm $tap_sinks($group) {
        $iterm connect $tap_net
    }
    lappend taps clk_tap_$group
    lappend tree_nets [$tap_net getName]
    incr offset
}
global_connect
detailed_placement

# TREES BELOW THE TAPS
# Only the taps of the top logic, the gated nets and pclk get a tree, and the
# trunk stays as placed. The clk leaves are clustered within 60 um, because a
# default cluster strung 13 collector registers along the band behind one leaf
# buffer, whose slew then broke the limit at the typical corner. pclk keeps
# the default clusters, since 60 um ones spread its port registers further.
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
        lappend tree_nets [$gated getName]
    }
}
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_slew 0.22 \
    -max_skew 0.2 \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 60
clock_tree_synthesis \
    -clk_nets [[[$block findBTerm pclk] getNet] getName] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_slew 0.22 \
    -max_skew 0.2
set_propagated_clock [all_clocks]
keep_clock_gates $gates
report_cts -out_file $::env(REPORTS_DIR)/cts_tree.rpt

# BALANCE
# A lane tap counts the lane's registers through the insertion that the
# lane's own slow view gives, every other tap the registers and SRAM clock
# pins below it, gated ones included. Each is brought to the latest.
foreach entry $lane_pins {
    lappend taps clk_tap_[[[lindex $entry 1] getInst] getName]
}
foreach cell $trunk_cells {
    $cell setDoNotTouch 1
}
set lane_view [lsearch -inline $::env(ADDITIONAL_LIBS) *fit_lane*]
balance_taps $taps $lane_view placement

# The delay buffers and their nets come out under one name each, which a
# netlist reader refuses, so the nets are renamed.
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match clk_delay* $name] && [$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
    }
}

# PORT BUDGETS
set clock_tree_built 1
read_sdc $::env(SDC_FILE)

# TIMING REPAIR
# Hold waits for global route. Repaired here from placement estimates, it put
# delay cells on the path from result_ready into the collector, which setup
# repair then could not take out, and flat timing missed by 50 ps there.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement

# CLOCK AND TIMING REPORTS
estimate_parasitics -placement
set latency $::env(REPORTS_DIR)/cts_latency.rpt
report_clock_latency -clock clk -include_internal_latency > $latency
report_clock_skew -clock clk -include_internal_latency >> $latency
report_stage cts
report_corners cts

save_checkpoint cts
