# CLOCK GATES
# Each gate stands at the root of its own registers and drives up to two of
# their leaves within 150 um. A gate with more leaves is copied for each
# further pair, because one gate cell drives only about 35 fF within the
# clock slew. The copies share the gate's enable and test enable, so they
# keep its function, but a copy's latch may power up apart from the gate's.
set gates [upsize_clock_gates]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set copies {}
foreach gate $gates {
    set index 0
    foreach pair [split_pins [leaf_buffers [clock_pins [[$gate findITerm GCLK] getNet]]] 2 $leaf_span] {
        set driver $gate
        if {$index > 0} {
            set driver [odb::dbInst_create $block $gate_master [$gate getName]_copy$index]
            [$driver findITerm CLK] connect $clock_net
            foreach pin {GATE SCE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            lappend copies $driver
        }
        place_cell $driver {*}[group_center $pair]
        drive_group $driver GCLK $pair
        incr index
    }
}
set gates [concat $gates $copies]
utl::report "clock gates with copies: [llength $gates]"

# PLAIN REGISTERS
# Registers without a gate are clocked every cycle, so their leaves and
# stand-ins are small. A stand-in keeps them at the gates' depth.
set registers {}
foreach pin [clock_pins $clock_net] {
    if {![string match *__sdlclkp_* [[[[lindex $pin 0] getInst] getMaster] getName]]} {
        lappend registers $pin
    }
}
set index 0
foreach leaf [leaf_buffers $registers sky130_fd_sc_hd__clkbuf_8] {
    set stand_in [new_cell sky130_fd_sc_hd__clkbuf_1 clk_plain_[incr index] {*}[lrange $leaf 1 2]]
    [$stand_in findITerm A] connect $clock_net
    drive_group $stand_in X [list $leaf]
}
utl::report "leaf buffers: $leaf_count, plain registers: [llength $registers]"

# INVERTER TREE
# From the pin, one root inverter drives four at the centre, each of those
# four at its quadrant's centre, and each of those the taps of one of the
# sixteen squares. A square's gates and stand-ins are split between taps of
# at most 20 loads, which kept a tap's slew under 0.17 ns.
proc inverter {name x y pins} {
    set cell [new_cell sky130_fd_sc_hd__clkinv_8 $name $x $y]
    drive_group $cell Y $pins
    list [$cell findITerm A] $x $y
}

set square [expr {$die / 4.0}]
foreach pin [clock_pins $clock_net] {
    set column [expr {min(3, int([lindex $pin 1] / $square))}]
    set row [expr {min(3, int([lindex $pin 2] / $square))}]
    lappend square_loads($column,$row) $pin
}
set tap_count 0
set quadrant_count 0
set quadrant_inputs [dict create]
foreach key [lsort [array names square_loads]] {
    lassign [split $key ,] column row
    set taps {}
    foreach group [split_pins $square_loads($key) 20 1e9] {
        lappend taps [inverter clk_tap_[incr tap_count] {*}[group_center $group] $group]
    }
    set quadrant [expr {$column / 2}],[expr {$row / 2}]
    set x [expr {($column / 2 * 2 + 1) * $square}]
    set y [expr {($row / 2 * 2 + 1) * $square}]
    dict lappend quadrant_inputs $quadrant [inverter clk_quadrant_[incr quadrant_count] $x $y $taps]
}
set centre [expr {$die / 2.0}]
set trunk {}
set index 0
dict for {quadrant inputs} $quadrant_inputs {
    lappend trunk [inverter clk_centre_[incr index] $centre $centre $inputs]
}
utl::report "taps: $tap_count, quadrant inverters: $quadrant_count, centre inverters: $index"

set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root [new_cell sky130_fd_sc_hd__clkinv_16 clk_root $pin_x [expr {$die - 12.0}]]
[$root findITerm A] connect $clock_net
drive_group $root Y $trunk

global_connect
detailed_placement
set_propagated_clock [all_clocks]

# Delay below a gate toggles only while the gate is open, so the leaves are
# balanced before the gates and stand-ins.
set leaves_first 1
