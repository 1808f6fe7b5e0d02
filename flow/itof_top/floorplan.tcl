source $::env(FLOW_DIR)/common/load.tcl
run_hook floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# BANDS, SOUTH TO NORTH
set lane_master [[ord::get_db] findMaster fit_lane]
set sram_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
if {$lane_master eq "NULL"} {
  utl::error FLW 100 "no abstract of fit_lane was read"
}
set lane_side [um [$lane_master getWidth]]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
if {abs([um [$lane_master getHeight]] - $lane_side) > 0.01} {
  utl::error FLW 101 "fit_lane is not square"
}
if {$lane_side > 800.0} {
  utl::warn FLW 102 "fit_lane is $lane_side um, over the 800 um that the outline allows for"
}

set collector_band 70.0
set lane_bottom $collector_band
set lane_top [expr {$lane_bottom + $lane_side}]

# SRAMs whose top edge lies 0.8 um above a multiple of the 6.9 um global routing
# cell (15 met2 tracks) route cleanly on this kit, where 2.5 and 3.6 um overflowed.
# The dispatcher band grows to the next such edge.
set gcell 6.9
set gcell_offset 0.8
set dispatcher_min 176.36
set read_channel 94.06
set row_b_top [expr {$lane_top + $dispatcher_min + $sram_height}]
set row_b_top [expr {ceil(($row_b_top - $gcell_offset) / $gcell - 1e-6) * $gcell + $gcell_offset}]
set row_b_top [expr {round($row_b_top * 200) / 200.0}]
set row_b_bottom [expr {$row_b_top - $sram_height}]
set row_a_bottom [expr {$row_b_top + $read_channel}]
set row_a_top [expr {$row_a_bottom + $sram_height}]

set input_band_min 106.0
set die_height [expr {ceil(($row_a_top + $input_band_min) / 10.0) * 10.0}]
set die_width [expr {round(1.6 * $die_height / 10.0) * 10.0}]
set die_area [expr {$die_width * $die_height / 1e6}]
if {$die_area > 7.0} {
  utl::error FLW 103 "outline $die_width x $die_height um is [format %.3f $die_area] mm2, over 7 mm2"
}

utl::report "outline [format {%.2f x %.2f um, %.3f mm2, %.3f:1} $die_width $die_height $die_area [expr {$die_width / $die_height}]]"
utl::report [format "band %-12s %8.2f to %8.2f  (%.2f um)" collector 0 $lane_bottom $lane_bottom]
utl::report [format "band %-12s %8.2f to %8.2f  (%.2f um)" lanes $lane_bottom $lane_top $lane_side]
utl::report [format "band %-12s %8.2f to %8.2f  (%.2f um)" dispatcher $lane_top $row_b_bottom [expr {$row_b_bottom - $lane_top}]]
utl::report [format "band %-12s %8.2f to %8.2f  (%.2f um)" sram_row_b $row_b_bottom $row_b_top $sram_height]
utl::report [format "band %-12s %8.2f to %8.2f  (%.2f um)" read_channel $row_b_top $row_a_bottom $read_channel]
utl::report [format "band %-12s %8.2f to %8.2f  (%.2f um)" sram_row_a $row_a_bottom $row_a_top $sram_height]
utl::report [format "band %-12s %8.2f to %8.2f  (%.2f um)" input $row_a_top $die_height [expr {$die_height - $row_a_top}]]

# DIE, ROWS AND TRACKS
set core_margin_x 4.6
set core_margin_y 5.44
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# LANES
# The lanes share one netlist and one abstract, so all four stand in R0. Their
# origins sit on the met2 and met4 track pitch so that the pins land on tracks.
set track_x 0.92
set channel 25.0
set lane_pitch [expr {floor(($lane_side + $channel) / $track_x + 1e-6) * $track_x}]
set lane_span [expr {3 * $lane_pitch + $lane_side}]
set lane_west [expr {round(($die_width - $lane_span) / 2.0 / $track_x) * $track_x}]
if {$lane_west < $core_margin_x} {
  utl::error FLW 109 "four lanes of $lane_side um do not fit in a die $die_width um wide"
}
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fit_lane"} continue
  $inst getName
}]]
if {[llength $lanes] != 4} {
  utl::error FLW 104 "expected four fit_lane instances, found [llength $lanes]"
}
set column 0
foreach name $lanes {
  place_macro -macro_name $name -exact -orientation R0 \
    -location [list [expr {$lane_west + $column * $lane_pitch}] $lane_bottom]
  incr column
}

# SRAM ROWS
# Macro k of the calibration store holds buffer k/4, bank (k/2)%2 and half k%2.
# Buffer 0 takes row A (north) and buffer 1 row B, with the two halves of a
# bank side by side for the join. MX turns dout1 and clk1 to the south, toward
# the read registers under each macro.
set sram_west 340.0
set sram_gap 60.0
set halo 4.0
set fence_depth 16.0
set sram_east [expr {$sram_west + 4 * $sram_width + 3 * $sram_gap}]
if {$die_width - $core_margin_x - $sram_east < $halo + $fence_depth} {
  utl::error FLW 106 "no room east of the SRAM rows for the last read address fence"
}
set row_bottom(0) $row_a_bottom
set row_bottom(1) $row_b_bottom
set placed_srams 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp {g_macro\W*(\d+)} $name -> index] || $index > 7} {
    utl::error FLW 105 "cannot tell the buffer and bank of SRAM $name"
  }
  if {[info exists sram_at($index)]} {
    utl::error FLW 108 "SRAMs $sram_at($index) and $name both read as macro $index"
  }
  set sram_at($index) $name
  set column [expr {$index % 4}]
  place_macro -macro_name $name -exact -orientation MX \
    -location [list [expr {$sram_west + $column * ($sram_width + $sram_gap)}] $row_bottom([expr {$index / 4}])]
  incr placed_srams
}
if {$placed_srams != 8} {
  utl::error FLW 107 "expected eight SRAMs, found $placed_srams"
}

# ROWS AND TAPS
# Row pieces under 14 um would get no tap, so none are kept.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# REGISTERS BESIDE THE SRAMS
# Read data leaves a macro after the falling edge and must reach its capture
# register in half a cycle, and the read address comes in on the east edge.
# Both register sets are fenced beside their own macro.
proc registers_behind {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  set found {}
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[registers_behind $input [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc registers_after {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[registers_after $output [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc fence {name insts box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [lsort -unique $insts] {
    # Synthesis may share one register between two macros; it stays in
    # the first fence.
    if {[$inst getGroup] ne "NULL"} continue
    $group addInst $inst
    incr count
  }
  utl::report "fence $name: $count registers in [format {%.1f %.1f %.1f %.1f} {*}$box]"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  regexp {g_macro\W*(\d+)} [$inst getName] -> index
  set box [$inst getBBox]
  set west [um [$box xMin]]
  set east [um [$box xMax]]
  set south [um [$box yMin]]
  set north [um [$box yMax]]
  set address {}
  set data {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match addr1* $pin] || $pin eq "csb1"} {
      lappend address {*}[registers_behind $iterm 2]
    } elseif {[string match dout1* $pin]} {
      lappend data {*}[registers_after $iterm 1]
    }
  }
  fence read_address_$index $address \
    [list [expr {$east + $halo}] $south [expr {$east + $halo + $fence_depth}] $north]
  fence read_data_$index $data \
    [list $west [expr {$south - $halo - $fence_depth}] $east [expr {$south - $halo}]]
}

# CLK RESET SYNCHRONIZER
# The synchronized reset feeds every lane's rst_n pin, each within 5.2 ns of the
# synchronizer's clock. Placed beside the reset port on the west edge, it left
# 2.6 mm of wire to u_lane3, whose buffer chain took 4.2 ns at ss and missed by
# 0.28 ns on one lane view. The synchronizer and its test-mode select are fenced
# at the middle of the lanes' north edge, which halves the farthest lane's run.
set reset_pin [$block findITerm "[lindex $lanes 0]/rst_n"]
if {$reset_pin eq "NULL"} {
  utl::error FLW 110 "[lindex $lanes 0] has no rst_n pin"
}
set reset_driver [[[$reset_pin getNet] getFirstOutput] getInst]
set reset_stages [registers_behind $reset_pin 2]
foreach stage $reset_stages {
  foreach input [$stage getITerms] {
    if {[$input isInputSignal] && [[$input getMTerm] getName] eq "D"} {
      lappend reset_stages {*}[registers_behind $input 0]
    }
  }
}
set reset_stages [lsort -unique $reset_stages]
if {[llength $reset_stages] != 2 || [lsearch -glob [lmap inst $reset_stages { $inst getName }] *stage1*] < 0} {
  utl::error FLW 111 "the lanes' reset does not come from a two-stage synchronizer: [lmap inst $reset_stages { $inst getName }]"
}
set reset_x [expr {$die_width / 2.0}]
fence clk_reset [list $reset_driver {*}$reset_stages] \
  [list [expr {$reset_x - 15.0}] [expr {$lane_top + 6.0}] [expr {$reset_x + 15.0}] [expr {$lane_top + 26.0}]]

# CHANNELS BETWEEN SRAMS
# The placer fills these with logic that the router then cannot get past, so
# they are kept free for wires, but for the read address fences on their west.
foreach bottom [list $row_a_bottom $row_b_bottom] {
  for {set column 0} {$column < 3} {incr column} {
    set west [expr {$sram_west + ($column + 1) * $sram_width + $column * $sram_gap + $halo + $fence_depth}]
    set east [expr {$sram_west + ($column + 1) * ($sram_width + $sram_gap)}]
    create_blockage -soft -region [list $west $bottom $east [expr {$bottom + $sram_height}]]
  }
}

# CHANNELS BETWEEN LANES
# Logic placed in these channels closed their mouths on the collector band,
# where global routing then overflowed, so they too are kept for wires.
for {set column 1} {$column < 4} {incr column} {
  set east [expr {$lane_west + $column * $lane_pitch}]
  create_blockage -soft -region [list [expr {$east - $lane_pitch + $lane_side}] $lane_bottom $east [expr {$lane_bottom + $lane_side}]]
}

# PINS
# The streams enter on the north edge and leave on the south. The west edge
# takes clk at the height of the dispatcher band, where its trunk runs, the
# reset and scan ports beside it, and the APB beside the register interface
# in the west corridor.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
set_io_pin_constraint -pin_names [port_names {sample_* cal_*}] -region top:*
set_io_pin_constraint -pin_names [port_names {result_*}] -region bottom:*
set_io_pin_constraint -pin_names [port_names {clk}] \
  -region left:[expr {$lane_top + 20}]-[expr {$row_b_bottom - 20}]
set_io_pin_constraint -pin_names [port_names {rst_n scan_* test_mode}] \
  -region left:[expr {$lane_bottom}]-[expr {$row_b_bottom}]
set_io_pin_constraint -pin_names [port_names {pclk presetn apb_*}] \
  -region left:[expr {$row_b_bottom}]-[expr {$row_a_top}]
place_pins -hor_layers met3 -ver_layers met2

# CHECKPOINT
save_checkpoint floorplan
