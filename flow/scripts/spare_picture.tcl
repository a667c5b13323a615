set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)

# Spare gates in the first highlight colour and spare flops in the second, over the whole slice
select -type Inst -name "spare_*" -highlight 0
select -type Inst -name "spare_*_dff*" -highlight 1
save_image -area {0 0 165.564 149.04} -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(IMAGE_FILE)
exit
