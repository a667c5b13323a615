# The cells from the line_strobe port to the one register that takes it, and that register
proc line_strobe_path {} {
    set block [ord::get_db_block]
    set cells {}
    set registers {}
    set front [list [[$block findBTerm line_strobe] getNet]]
    for {set level 0} {$level < 8 && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match *DFF* $master] || [string match SDF* $master]} {
                    lappend registers $inst
                    continue
                }
                lappend cells $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set front $next
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] != 1} {
        error "line_strobe reaches [llength $registers] registers, not one"
    }
    list [lsort -unique $cells] [lindex $registers 0]
}

# Hold and setup of the register's D pin, and the least of each above its margin. Sign-off read the hold at
# SS 4.4 ps below the ECO stage's figure in revision B of commit c75f727, which a margin of 5 ps covers.
set ::line_strobe_hold_margin 5.0

proc line_strobe_score {register setup_margin} {
    set pin [get_pins [$register getName]/D]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    puts [format "line strobe: hold %.1f ps, setup %.1f ps" $hold $setup]
    expr {min($hold - $::line_strobe_hold_margin, $setup - $setup_margin)}
}

# SLVT buffers before the register's D pin, one at a time, as long as each brings the path nearer the middle
# of its window, and the last one out again where it did not. The port's own SLVT buffer then takes the size
# that brings it nearest, a finer step than a buffer. REFRESH brings the parasitics up to date. With INSERT
# at 0 only the sizes change, for a routed database whose new nets would have no parasitics.
proc center_line_strobe {setup_margin refresh {insert 1}} {
    set block [ord::get_db_block]
    lassign [line_strobe_path] cells register
    set pin [$register findITerm D]

    # Hold buffers that repair put on the path slow by 2.4 from FF to SS in RVT, and by 2.0 in SLVT.
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] || [string match *_SL $master]} continue
        set twin [regsub {_ASAP7_75t_[A-Z]+$} $master {_ASAP7_75t_SL}]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $twin]
        $inst setDoNotTouch 1
        puts "line strobe: [$inst getName] is $twin"
    }
    eval $refresh

    set score [line_strobe_score $register $setup_margin]
    for {set count 0} {$insert && $count < 4} {incr count} {
        $register setDoNotTouch 0
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins [$register getName]/D] \
            -buffer_name line_strobe_hold -net_name line_strobe_hold]
        $register setDoNotTouch 1
        detailed_placement
        eval $refresh
        set next [line_strobe_score $register $setup_margin]
        if {$next > $score} {
            set score $next
            continue
        }
        set inst [$block findInst [get_full_name $buffer]]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        $register setDoNotTouch 0
        $pin disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        $pin connect $input
        $register setDoNotTouch 1
        eval $refresh
        set score [line_strobe_score $register $setup_margin]
        break
    }

    set port_buffer ""
    foreach iterm [[[$block findBTerm line_strobe] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq ""} {
        return $score
    }
    set best [list $score [[$port_buffer getMaster] getName]]
    foreach size {x2 x3 x4 x5 x6f x8} {
        $port_buffer setDoNotTouch 0
        $port_buffer swapMaster [[ord::get_db] findMaster BUF${size}_ASAP7_75t_SL]
        $port_buffer setDoNotTouch 1
        detailed_placement
        eval $refresh
        set next [line_strobe_score $register $setup_margin]
        if {$next > [lindex $best 0]} { set best [list $next BUF${size}_ASAP7_75t_SL] }
    }
    $port_buffer setDoNotTouch 0
    $port_buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    $port_buffer setDoNotTouch 1
    detailed_placement
    eval $refresh
    puts "line strobe: [$port_buffer getName] is [lindex $best 1]"

    # The other cells of the path then take, one at a time, the threshold (and for a buffer the size) that
    # brings the path nearest the middle. RVT and LVT add more delay at SS than at FF, which moves the
    # window's hold side further than its setup side.
    lassign [line_strobe_path] cells register
    set score [line_strobe_score $register $setup_margin]
    foreach inst $cells {
        if {$inst eq $port_buffer} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(\w+?)(x\w+)_ASAP7_75t_[A-Z]+$} $master -> function size]} continue
        set sizes [expr {$function eq "BUF" ? {x2 x3 x4} : [list $size]}]
        set best [list $score $master]
        foreach size $sizes {
            foreach threshold {SL L R} {
                set candidate [[ord::get_db] findMaster ${function}${size}_ASAP7_75t_$threshold]
                if {$candidate eq "NULL"} continue
                $inst setDoNotTouch 0
                $inst swapMaster $candidate
                $inst setDoNotTouch 1
                detailed_placement
                eval $refresh
                set next [line_strobe_score $register $setup_margin]
                if {$next > [lindex $best 0]} { set best [list $next [$candidate getName]] }
            }
        }
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        $inst setDoNotTouch 1
        detailed_placement
        eval $refresh
        set score [lindex $best 0]
        puts "line strobe: [$inst getName] is [lindex $best 1]"
    }
    line_strobe_score $register $setup_margin
}
