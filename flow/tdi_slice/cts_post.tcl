set ::clock_tree_built 1
source $::env(SLICE_SDC)

set block [ord::get_db_block]

# REGISTER FILE CLOCK BRANCH
# The register files get a branch of their own from the clock port: one trunk buffer and one buffer beside
# each macro column, which drives that column's clock gates. The branch has two levels against the register
# tree's five or six, so the macros are clocked ahead of the registers, which their 50 ps hold time needs.
proc add_clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    # The net must not share the instance's name, which a Verilog netlist cannot hold.
    set output [odb::dbNet_create $block ${name}_output]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

set columns {}
foreach name $::macro_clock_gates {
    set gate [$block findInst $name]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set macro [$iterm getInst]
        if {[[$macro getMaster] isBlock]} {
            set box [$macro getBBox]
            set column [format %.3f [ord::dbu_to_microns [$box xMin]]]
        }
    }
    lassign [$gate getLocation] x y
    dict lappend columns $column [list $gate [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# One trunk a half of the slice keeps each trunk's wire to its columns short. A single trunk in the middle
# clocked the outer columns 12 ps after the middle one. The trunks stand at the slice's middle height, away
# from the column buffers at their gates' centroid: beside one, the pair drew enough current through one
# rail segment to read 0.757% of static drop on VSS against the slice's 0.75%.
set die [$block getDieArea]
set middle_x [expr {[ord::dbu_to_microns [$die dx]] / 2}]
set middle_y [expr {[ord::dbu_to_microns [$die dy]] / 2}]
set root [[$block findBTerm clk_core] getNet]

set places {}
dict for {column gates} $columns {
    set x [expr {[tcl::mathop::+ {*}[lmap gate $gates {lindex $gate 1}]] / [llength $gates]}]
    set y [expr {[tcl::mathop::+ {*}[lmap gate $gates {lindex $gate 2}]] / [llength $gates]}]
    dict set places $column [list $x $y [expr {$x < $middle_x ? "west" : "east"}]]
}

set trunks {}
set trunk_nets {}
foreach side {west east} {
    set members [dict filter $places script {column place} { expr {[lindex $place 2] eq $side} }]
    if {[dict size $members] == 0} continue
    set xs [lmap place [dict values $members] {lindex $place 0}]
    set name macro_clock_trunk_$side
    dict set trunk_nets $side [add_clock_buffer $name BUFx16f_ASAP7_75t_R $root \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $middle_y]
    lappend trunks $name
}

set column_buffers {}
dict for {column gates} $columns {
    lassign [dict get $places $column] x y side
    set name macro_clock_column[llength $column_buffers]
    set branch [add_clock_buffer $name BUFx12_ASAP7_75t_R [dict get $trunk_nets $side] $x $y]
    foreach gate $gates {
        [[lindex $gate 0] findITerm CLK] connect $branch
    }
    lappend column_buffers $name
}
global_connect
detailed_placement
estimate_parasitics -placement

# SUPPLY TAPS
# Each branch buffer draws about 30 uW from one spot. Placed at the end of a row beside a register file's
# halo, the nearest M2-M5 via of its rails stood 2.5 um away along 18 nm M2 rails, and the slice's worst
# static drop was there (macro_clock_column3: 0.53% in OpenROAD's analyzer and 0.756% in the router's,
# against 0.75%; make check-ir on the layouts of commit 4aad03c). Each branch buffer therefore moves to
# the nearest free place in its own or a nearby row where a VDD and a VSS M5 strap both cross it,
# and stays there (FIRM).
proc strap_pairs {} {
    set block [ord::get_db_block]
    set centres {}
    foreach net_name {VDD VSS} {
        set xs {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                if {[[$wire getTechLayer] getName] ne "M5"} continue
                lappend xs [expr {([$wire xMin] + [$wire xMax]) / 2}]
            }
        }
        dict set centres $net_name [lsort -integer -unique $xs]
    }
    set pairs {}
    foreach vdd [dict get $centres VDD] {
        set best ""
        foreach vss [dict get $centres VSS] {
            if {$best eq "" || abs($vss - $vdd) < abs($best - $vdd)} { set best $vss }
        }
        if {$best ne "" && abs($best - $vdd) < [ord::microns_to_dbu 1.0]} {
            lappend pairs [lsort -integer [list $vdd $best]]
        }
    }
    if {[llength $pairs] == 0} { error "no VDD and VSS M5 strap pairs found" }
    return $pairs
}

proc place_on_straps {names} {
    set block [ord::get_db_block]
    set pairs [strap_pairs]
    set moving {}
    foreach name $names { dict set moving [$block findInst $name] 1 }
    # Occupied spans of each row, by the row's lower edge.
    set taken {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving $inst] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        # Rows stop at the register files' halos, so a macro needs no span of its own.
        if {[[$inst getMaster] isBlock]} continue
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set rows [$block getRows]
    foreach name $names {
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        lassign [$inst getLocation] x0 y0
        set centre [expr {$x0 + $width / 2}]
        set best ""
        # The search widens until a free place turns up, nearest first.
        foreach {reach_y reach_x} {10.0 12.0 20.0 24.0 40.0 48.0} {
            if {$best ne ""} break
            foreach row $rows {
                set rbox [$row getBBox]
                set dy [expr {abs([$rbox yMin] - $y0)}]
                if {$dy > [ord::microns_to_dbu $reach_y]} continue
                set site [[$row getSite] getWidth]
                foreach pair $pairs {
                    lassign $pair left right
                    set dx [expr {abs(($left + $right) / 2 - $centre)}]
                    if {$dx > [ord::microns_to_dbu $reach_x]} continue
                    # Every place where both straps cross the cell, 0.1 um inside its edges.
                    set inside [ord::microns_to_dbu 0.1]
                    set first [expr {[$rbox xMin] + int(ceil(double($right + $inside - $width - [$rbox xMin]) / $site)) * $site}]
                    for {set x $first} {$x <= $left - $inside} {incr x $site} {
                        # Two sites of room from the row's ends, where a rail has a via on one side only.
                        if {$x < [$rbox xMin] + 2 * $site || $x + $width > [$rbox xMax] - 2 * $site} continue
                        set free 1
                        if {[dict exists $taken [$rbox yMin]]} {
                            foreach span [dict get $taken [$rbox yMin]] {
                                lassign $span a b
                                if {$a < $x + $width && $b > $x} { set free 0; break }
                            }
                        }
                        if {!$free} continue
                        set cost [expr {abs($x + $width / 2 - $centre) + $dy}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $x [$rbox yMin] [$row getOrient]]
                        }
                    }
                }
            }
        }
        if {$best eq ""} { error "no free place on an M5 strap pair near $name" }
        lassign $best cost x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
        puts [format "supply taps: %s at (%.3f, %.3f) um, %.3f um from its place" $name \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $cost]]
    }
}

# The register files' clock gates switch their 25 fF clock pins every access and stand beside the pins, at
# a row's end. There the write and read gates of one register file read 0.587% of static drop on VSS in
# sign-off at 1.5 GHz (4.11 mV at TT), against the slice's 0.53%. With the gates on straps, a buffer of the
# tree's upper levels at a row's end read 0.538%. The gates and those buffers (BUFx8 and BUFx12; a BUFx4
# is too narrow to cross both straps) take places on the straps as well. So does a leaf buffer that stands
# within 2 um of a row's end: with the two knee sets, a BUFx12 leaf 0.97 um from the end of its row beside
# a register file read 0.587% on VSS there.
proc row_end_distance {inst} {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $y || $x < [$box xMin] || $x >= [$box xMax]} continue
        return [expr {min($x - [$box xMin], [$box xMax] - $x - $width)}]
    }
    return 0
}

set tree_buffers [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name]} continue
    if {[[$inst getMaster] getWidth] < [ord::microns_to_dbu 0.6]} continue
    if {[string match clkbuf_leaf_* $name] && [row_end_distance $inst] >= [ord::microns_to_dbu 2.0]} continue
    set name
}]
place_on_straps [concat $trunks $column_buffers $::macro_clock_gates $tree_buffers]
estimate_parasitics -placement

# MACRO CLOCK LEAD
# The lead must reach 45 ps at FF (40 and a margin). Each ps of lead at FF comes with about 2.5 ps at SS,
# which the gates' enable paths and the hold of the read data registers pay for, so the branch starts with
# RVT cells and takes faster and then larger ones, a stage at a time, only until the lead at FF is met. LVT
# comes before SLVT at each stage, so that the last step overshoots by little. A larger cell whose input
# load costs more than it gains is taken back.
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(clk_core \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc macro_clock_lead {scene} {
    set registers [mean_clock_arrival clk_core $scene]
    set leads {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "name =~ *clk"] {
        set arrival [clock_arrival [get_full_name $pin] $scene]
        if {$arrival eq ""} {
            error "register file clock pin [get_full_name $pin] has no arrival at $scene"
        }
        lappend leads [expr {$registers - $arrival}]
    }
    puts [format "register file clocks at %s: registers at %.1f ps, macros %.1f to %.1f ps ahead (%d pins)" \
        $scene $registers [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]]
    return [tcl::mathfunc::min {*}$leads]
}

set faster [list \
    [list $trunks BUFx16f_ASAP7_75t_L] \
    [list $trunks BUFx16f_ASAP7_75t_SL] \
    [list $::macro_clock_gates ICGx4_ASAP7_75t_L] \
    [list $::macro_clock_gates ICGx4_ASAP7_75t_SL] \
    [list $column_buffers BUFx12_ASAP7_75t_L] \
    [list $column_buffers BUFx12_ASAP7_75t_SL] \
    [list $::macro_clock_gates ICGx8DC_ASAP7_75t_SL] \
    [list $column_buffers BUFx16f_ASAP7_75t_SL] \
    [list $trunks BUFx24_ASAP7_75t_SL]]
set lead [macro_clock_lead fast]
foreach step $faster {
    if {$lead >= 45.0} break
    lassign $step names master
    set previous [lmap name $names {[[$block findInst $name] getMaster] getName}]
    foreach name $names {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    set new_lead [macro_clock_lead fast]
    if {$new_lead > $lead} {
        set lead $new_lead
        continue
    }
    foreach name $names old $previous {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $old]
    }
    estimate_parasitics -placement
}
# The columns furthest from the trunk still lag by up to 20 ps, and a larger cell on every column loads the
# trunk more than it gains. The latest column alone therefore takes a larger buffer, then larger gates, as
# long as the smallest lead grows.
proc latest_macro_gate {scene} {
    set latest ""
    set latest_arrival ""
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "name =~ *clk"] {
        set arrival [clock_arrival [get_full_name $pin] $scene]
        if {$latest_arrival eq "" || $arrival > $latest_arrival} {
            set latest_arrival $arrival
            set latest [get_full_name $pin]
        }
    }
    set net [[[ord::get_db_block] findITerm $latest] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "register file clock pin $latest has no driver"
}

proc try_masters {insts master} {
    upvar 1 lead lead
    set previous [lmap inst $insts {[$inst getMaster] getName}]
    if {[lsearch -exact $previous $master] >= 0 && [llength [lsort -unique $previous]] == 1} { return 0 }
    foreach inst $insts { $inst swapMaster [[ord::get_db] findMaster $master] }
    estimate_parasitics -placement
    set new_lead [macro_clock_lead fast]
    if {$new_lead > $lead + 0.2} {
        set lead $new_lead
        return 1
    }
    foreach inst $insts old $previous { $inst swapMaster [[ord::get_db] findMaster $old] }
    estimate_parasitics -placement
    return 0
}

set tried {}
for {set round 0} {$round < 12 && $lead < 45.0} {incr round} {
    set gate [latest_macro_gate fast]
    set buffer [[[$gate findITerm CLK] getNet] getITerms]
    set buffer [lindex [lmap iterm $buffer { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
    set column_gates [lmap iterm [[[$gate findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm getInst
    }]
    set improved 0
    foreach step [list [list $buffer BUFx16f_ASAP7_75t_SL] [list $buffer BUFx24_ASAP7_75t_SL] \
            [list $column_gates ICGx8DC_ASAP7_75t_SL]] {
        lassign $step insts master
        set key "[[lindex $insts 0] getName] $master"
        if {$key in $tried} continue
        lappend tried $key
        if {[try_masters $insts $master]} {
            set improved 1
            break
        }
    }
    if {!$improved} break
}

# A lead under 40 ps is reported and left to hold repair at the register file inputs, because the branch
# has no faster cell left.
if {$lead < 40.0} {
    puts [format "WARNING register file clocks: only %.1f ps ahead of the registers at FF, 40 wanted" $lead]
}
macro_clock_lead fast
macro_clock_lead slow

# REPAIR
repair_timing_helper
detailed_placement
