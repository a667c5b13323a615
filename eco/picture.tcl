set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)

proc list_column {path column} {
    set names {}
    set file [open $path]
    foreach line [lrange [lsearch -all -inline -not -regexp [split [read $file] \n] {^#|^$}] 1 end] {
        lappend names [lindex [split $line \t] $column]
    }
    close $file
    return $names
}

# Used spare cells in the first highlight colour, new nets in the second, old nets that gained loads or
# were routed again in the third, over the part of the slice that the ECO touched
foreach name [list_column $::env(ECO_SPARES) 0] {
    select -type Inst -name $name -highlight 0
}
set file [open $::env(ECO_NETS)]
foreach line [lrange [lsearch -all -inline -not -regexp [split [read $file] \n] {^#|^$}] 1 end] {
    lassign [split $line \t] name change
    switch $change {
        new {select -type Net -name $name -highlight 1}
        gains - rewired {select -type Net -name $name -highlight 2}
    }
}
close $file
save_image -area {38 108 150 149.04} -resolution 0.04 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(IMAGE_FILE)
exit
