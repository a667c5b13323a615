read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# The supply grid covers every cell at this scale, so it stays out of the picture.
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $::env(PICTURE)
