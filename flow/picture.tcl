read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_INPUT)

# cells, macros and pins over the whole block, without the grid above them
save_image -resolution 2.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/Metal4 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    $::env(PICTURE)
