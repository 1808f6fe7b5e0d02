read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# VIEW
# Cells and the pins on met2 and met3 only, since the supply rails and straps
# would cover the placement.
save_image -width 1000 \
    -display_option {Layers/* false} \
    -display_option {Layers/met2 true} \
    -display_option {Layers/met3 true} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE)
