# ============================================================================
# picture.tcl  Layout image of a placed or routed DEF
# ============================================================================

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Supply straps would hide the cells
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE)
