set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)

# The ECO's gates and buffers in the first highlight colour, its nine registers in the second, over the
# slice's north half, where the merge and the compander stand.
select -type Inst -name "mask_*" -highlight 0
select -type Inst -name "*_mask*" -highlight 1
select -type Inst -name "*cal_word?2?6*" -highlight 1
select -type Inst -name "*cal_word?5?8*" -highlight 1
save_image -area {40 100 160 148} -resolution 0.08 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(IMAGE_FILE)
exit
