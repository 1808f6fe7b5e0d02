read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(LAYOUT_LEFS)]} {
    foreach lef $::env(LAYOUT_LEFS) {
        read_lef $lef
    }
}
read_def $::env(LAYOUT_DEF)

# UPPER TREE
# Only the nets above the gates keep their wires in the picture (not in the
# layout), since the short nets at the gates and leaves would cover them:
# root, centre, branch and tap nets of the gated tree, or root, trunk and
# feed nets of release 1.2's tree. PICTURE_NETS names others, as for the
# top's trunk, feeds and taps.
set keep {^clk_(root|trunk_[0-9]+|feed_[0-9]+|centre_[0-9]+|branch_[0-9]+|tap_[0-9]+)_net$}
if {[info exists ::env(PICTURE_NETS)]} {
    set keep $::env(PICTURE_NETS)
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [regexp $keep [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# VIEW
save_image -width 1200 \
    -display_option {Nets/* false} \
    -display_option {Nets/Clock true} \
    -display_option {Instances/* false} \
    -display_option {Layers/* true} \
    $::env(PICTURE)
