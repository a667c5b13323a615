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

set die [$block getDieArea]
set middle_x [expr {[ord::dbu_to_microns [$die dx]] / 2}]
set middle_y [expr {[ord::dbu_to_microns [$die dy]] / 2}]
set root [[$block findBTerm clk_core] getNet]
set trunk [add_clock_buffer macro_clock_trunk BUFx16f_ASAP7_75t_R $root $middle_x $middle_y]

set column_buffers {}
dict for {column gates} $columns {
    set x [expr {[tcl::mathop::+ {*}[lmap gate $gates {lindex $gate 1}]] / [llength $gates]}]
    set y [expr {[tcl::mathop::+ {*}[lmap gate $gates {lindex $gate 2}]] / [llength $gates]}]
    set name macro_clock_column[llength $column_buffers]
    set branch [add_clock_buffer $name BUFx12_ASAP7_75t_R $trunk $x $y]
    foreach gate $gates {
        [[lindex $gate 0] findITerm CLK] connect $branch
    }
    lappend column_buffers $name
}
global_connect
detailed_placement
estimate_parasitics -placement

# MACRO CLOCK LEAD
# The lead must reach 45 ps at FF (40 and a margin). Each ps of lead at FF comes with about 2.5 ps at SS,
# which the gates' enable paths pay for, so the branch starts with RVT cells and takes faster and then
# larger ones, a stage at a time, only until the lead at FF is met. A larger cell whose input load costs
# more than it gains is taken back.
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
    [list macro_clock_trunk BUFx16f_ASAP7_75t_SL] \
    [list $::macro_clock_gates ICGx4_ASAP7_75t_SL] \
    [list $column_buffers BUFx12_ASAP7_75t_SL] \
    [list $::macro_clock_gates ICGx8DC_ASAP7_75t_SL] \
    [list $column_buffers BUFx16f_ASAP7_75t_SL] \
    [list macro_clock_trunk BUFx24_ASAP7_75t_SL]]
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
# A lead under 40 ps is reported and left to hold repair at the register file inputs, because the branch
# has no faster cell left.
if {$lead < 40.0} {
    puts [format "WARNING register file clocks: only %.1f ps ahead of the registers at FF, 40 wanted" $lead]
}
macro_clock_lead slow

# REPAIR
repair_timing_helper
detailed_placement
