# CLOCK GATES
# The registers behind one gate are spread over 300 to 700 um, since the
# placer keeps each bit beside its datapath. A gate is therefore copied for
# each of its leaves and stands beside it, so that no gate drives a long
# wire and each leaf can be balanced on its own. The copies share the gate's
# enable and test enable, so they keep its function. A copy's latch may
# power up apart from the gate's, so the netlist matches the RTL only from
# the second clock edge on.
set gates [upsize_clock_gates]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set copies {}
foreach gate $gates {
    set index 0
    foreach leaf [leaf_buffers [clock_pins [[$gate findITerm GCLK] getNet]]] {
        set driver $gate
        if {$index > 0} {
            set driver [odb::dbInst_create $block $gate_master [$gate getName]_copy$index]
            [$driver findITerm CLK] connect $clock_net
            foreach pin {GATE SCE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            lappend copies $driver
        }
        place_cell $driver {*}[lrange $leaf 1 2]
        drive_group $driver GCLK [list $leaf]
        incr index
    }
}
set gates [concat $gates $copies]
utl::report "clock gates with copies: [llength $gates]"

# PLAIN REGISTERS
# Registers without a gate get leaf buffers alike, each behind a small
# buffer in place of the gate, so that both kinds of register sit at the
# same depth.
set registers {}
foreach pin [clock_pins $clock_net] {
    if {![string match *__sdlclkp_* [[[[lindex $pin 0] getInst] getMaster] getName]]} {
        lappend registers $pin
    }
}
set index 0
foreach leaf [leaf_buffers $registers] {
    set stand_in [new_cell sky130_fd_sc_hd__clkbuf_2 clk_plain_[incr index] {*}[lrange $leaf 1 2]]
    [$stand_in findITerm A] connect $clock_net
    drive_group $stand_in X [list $leaf]
}
utl::report "leaf buffers: $leaf_count, plain registers: [llength $registers]"

# FEEDS AND TRUNK
# The gates and their stand-ins are grouped by place, and each group is fed
# from a buffer at the centre of the lane over a wire of its own. The feeds
# are reached through two inverters: the root beside the clock pin drives
# the trunk down the middle to four inverters at the centre, which share the
# feeds. An inverter has a third of the buffer's own delay, and this pair
# took about 0.2 ns less than a buffer root and a level of buffers.
set center [expr {$die / 2.0}]
proc center_level {cell name size span} {
    set index 0
    foreach group [split_pins [clock_pins $::clock_net] $size $span] {
        set driver [new_cell $cell clk_${name}_[incr index] $::center $::center]
        [$driver findITerm A] connect $::clock_net
        drive_group $driver [expr {[$driver findITerm X] eq "NULL" ? "Y" : "X"}] $group
    }
    return $index
}
utl::report "feeds: [center_level sky130_fd_sc_hd__clkbuf_16 feed 8 250.0]"
set feeds [llength [clock_pins $clock_net]]
utl::report "trunk inverters: [center_level sky130_fd_sc_hd__clkinv_16 trunk [expr {($feeds + 3) / 4}] 1e9]"

set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk [clock_pins $clock_net]
set root [new_cell sky130_fd_sc_hd__clkinv_16 clk_root $pin_x [expr {$die - 12.0}]]
[$root findITerm A] connect $clock_net
drive_group $root Y $trunk

global_connect
detailed_placement
set_propagated_clock [all_clocks]
set leaves_first 0
