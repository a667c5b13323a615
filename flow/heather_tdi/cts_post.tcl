set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)

proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(clk_core \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "no clk_core arrival at $pin in scene $scene"
}

proc ram_clock_lead {gate scene} {
    set ram_pins [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction == input"]
    expr {[mean_clock_arrival clk_core $scene] - [clock_arrival [get_full_name [lindex $ram_pins 0]] $scene]}
}

# Nets from a register's clock pin up to the clock port, through the tree's buffers
proc tree_path {net} {
    set path [list $net]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        lappend path $net
    }
    return $path
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# A clock pin that the net already drives, to see how much later the net's subtree is clocked once a RAM
# gate hangs on it.
proc net_sink_pin {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    error "tree net [$net getName] drives no pin"
}

# A buffer beside a tree net's driver that drives one RAM gate, so that the gate's long wire loads the
# buffer and not the tree net.
proc add_tap_buffer {net gate_name} {
    set block [ord::get_db_block]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set name ram_clock_tap_[regsub -all {[^0-9]} [lindex [split $gate_name .] 0] {}]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] $name]
    lassign [$driver getLocation] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_output]
    $output setSigType CLOCK
    [$tap findITerm Y] connect $output
    return $tap
}

proc remove_tap_buffer {tap} {
    set output [[$tap findITerm Y] getNet]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $output
}

# CALIBRATION RAM CLOCKS
# Each RAM's gate hangs on a net of the register tree that leaves the RAM clocked 40 ps ahead of the
# registers at FF, which the RAM's 50 ps hold time at every corner needs, and no more than needed, since the
# lead comes off the RAM's read paths (a lead of 40 to 60 ps is taken). The nets are tried nearest driver
# first, among those whose driver runs 45 to 200 ps ahead of the registers at FF, so that the gate's wire
# stays short. In revision
# B the earlier rule, up the tree path of the nearest register, hung one gate on a trunk net 269 um away,
# whose slew of 338 ps then delayed a slice's clock by 35 ps. That rule remains the fallback.
# Each gate is driven by a buffer of its own beside the tree net's driver, and a net is taken only if the
# registers below it are then no more than 4 ps later at SS. In revision A of commit 4badad3 a gate hung
# straight on a net 98 um away made that net's subtree later, and four port registers of the decoder below
# it were clocked up to 57 ps after the mean at SS, against sign-off's 5% of the period (port_skew); hung
# straight, the nearer nets of that run came 7 to 25 ps later at SS.
set ::ram_gate_max_delay 4.0
set registers [lmap pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set inst
}]
estimate_parasitics -placement
set tree_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[catch {clock_arrival [$inst getName]/Y fast} arrival]} continue
    lappend tree_nets [list [$output getNet] $inst $arrival]
}
set registers_fast [mean_clock_arrival clk_core fast]
foreach name $::ram_clock_gates {
    set gate [$block findInst $name]
    lassign [$gate getLocation] x y
    set tried 0
    foreach candidate [lsort -integer -index 0 [lmap entry $tree_nets {
        lassign $entry net driver arrival
        if {$registers_fast - $arrival < 45.0 || $registers_fast - $arrival > 200.0} continue
        list [distance $driver $x $y] $net
    }]] {
        if {[incr tried] > 30} break
        set net [lindex $candidate 1]
        set sink [net_sink_pin $net]
        set before [clock_arrival $sink slow]
        set tap [add_tap_buffer $net $name]
        [$gate findITerm CLK] connect [[$tap findITerm Y] getNet]
        estimate_parasitics -placement
        set slower [expr {[clock_arrival $sink slow] - $before}]
        set lead [ram_clock_lead $name fast]
        puts [format "calibration RAM clock: %s from %s, %.1f um away: %.1f ps ahead at FF, the net's subtree %.1f ps later at SS" \
            $name [$net getName] [ord::dbu_to_microns [lindex $candidate 0]] $lead $slower]
        if {$lead >= 40.0 && $lead <= 60.0 && $slower <= $::ram_gate_max_delay} break
        [$gate findITerm CLK] disconnect
        remove_tap_buffer $tap
        estimate_parasitics -placement
    }
    if {[[$gate findITerm CLK] getNet] eq "NULL"} {
        puts "WARNING calibration RAM clock: no buffered tap for $name, the gate hangs on the tree path of its nearest register"
        set nearest [lindex [lsort -integer -index 0 [lmap register $registers {
            list [distance $register $x $y] $register
        }]] 0 1]
        set path [tree_path [[$nearest findITerm CLK] getNet]]
        foreach net $path {
            [$gate findITerm CLK] connect $net
            estimate_parasitics -placement
            set lead [ram_clock_lead $name fast]
            if {$lead >= 40.0} break
            [$gate findITerm CLK] disconnect
        }
        if {[[$gate findITerm CLK] getNet] eq "NULL"} {
            [$gate findITerm CLK] connect [lindex $path end]
            estimate_parasitics -placement
        }
    }
    set driver ""
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    puts [format "calibration RAM clock: %s on %s, %.1f um from its driver, %.1f ps ahead at FF, %.1f ps at SS" \
        $name [[[$gate findITerm CLK] getNet] getName] \
        [expr {$driver eq "" ? -1 : [ord::dbu_to_microns [distance $driver $x $y]]}] \
        [ram_clock_lead $name fast] [ram_clock_lead $name slow]]
}
detailed_placement

# SLICE CLOCK TRUNK WIRES
# The trunk's wires run 90 to 190 um a stage. They keep twice the spacing from their neighbours, as the tree
# builder's own nets do. Twice the width was foretold 45 ps faster, but the router laid the wires at the
# layers' own width.
create_ndr -name slice_clock_trunk -spacing *2
foreach inst [$block getInsts] {
    if {![string match slice_clock_* [$inst getName]]} continue
    assign_ndr -ndr slice_clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}
assign_ndr -ndr slice_clock_trunk -net [[[$block findBTerm clk_core] getNet] getName]
estimate_parasitics -placement

# SLICE CLOCK ALIGNMENT
# The tree builder has balanced the top's registers against the slices at one corner, so the four cells that
# drive the slices' pins, which stay one threshold and one size, take the size that brings the slices'
# registers nearest to their targets at SS and FF together. Release 2.0 sized each driver apart, across
# thresholds, at SS alone, and its SLVT drivers left a slice 20 to 24 ps later than the others at FF.
source $::env(PROJECT_DIR)/flow/heather_tdi/slice_offsets.tcl
set ::slice_clock_views [dict create slow [list $::env(SLICE_VIEWS)/tdi_slice_SS.lib $::env(SLICE_CLOCK_SS)] \
    fast [list $::env(SLICE_VIEWS)/tdi_slice_FF.lib $::env(SLICE_CLOCK_FF)]]

proc scene_offset {slice scene} {
    slice_offset $slice {*}[dict get $::slice_clock_views $scene] $scene
}

proc slice_offsets {} {
    set offsets {}
    foreach slice $::slice_clock_pins {
        lappend offsets [scene_offset $slice slow] [scene_offset $slice fast]
    }
    return $offsets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set drivers [lmap slice $::slice_clock_pins {
    net_driver [[[$block findInst $slice] findITerm clk_core] getNet]
}]
set masters [lsort -unique [lmap driver $drivers { [$driver getMaster] getName }]]
if {[llength $masters] != 1 || ![regexp {^BUF\w+_ASAP7_75t_(\w+)$} [lindex $masters 0] -> threshold]} {
    error "slice clock pins are driven by [join $masters {, }], not by one buffer cell"
}

proc swap_drivers {drivers master} {
    foreach driver $drivers {
        set kept [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $driver swapMaster [[ord::get_db] findMaster $master]
        $driver setDoNotTouch $kept
    }
    estimate_parasitics -placement
}

# The slice's view lumps its clock net into the pin's capacitance, so the top's own timing reads the slice's
# clock pin later than the flat run does, and with it the slice's registers: by 4.1 ps at SS and 1.8 ps at
# FF on the slice of release 3.0 in revision A (7.8 to 5.5 ps early flat against 3.5 to 1.6 ps here). The
# flat run counts the port budgets from the mean of all registers, most of them the slices', so the target
# (SLICE_CLOCK_TARGET in heather_tdi.mk) is set for the flat run.
set slice_target [dict create slow $::env(SLICE_CLOCK_TARGET_SS) fast $::env(SLICE_CLOCK_TARGET_FF)]
set best {}
foreach size {x4 x5 x6f x8 x10 x12 x12f x16f x24} {
    set master BUF${size}_ASAP7_75t_$threshold
    if {[[ord::get_db] findMaster $master] eq "NULL"} continue
    swap_drivers $drivers $master
    set offsets [slice_offsets]
    set error [tcl::mathfunc::max {*}[lmap {slow fast} $offsets {
        expr {max(abs($slow - [dict get $slice_target slow]), abs($fast - [dict get $slice_target fast]))}
    }]]
    puts [format "slice clock: drivers %s, registers %s ps from the top's (SS FF by slice)" $master \
        [join [lmap offset $offsets { format %+.1f $offset }] { }]]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $master] }
}
swap_drivers $drivers [lindex $best 1]
foreach driver $drivers { $driver setDoNotTouch 1 }
detailed_placement
estimate_parasitics -placement

# SLICE CLOCK PINS
set depths {}
foreach slice $::slice_clock_pins {
    set pin $slice/clk_core
    set depth 0
    set net [[[$block findInst $slice] findITerm clk_core] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        incr depth
        set net [[$driver findITerm A] getNet]
    }
    lappend depths $depth
    puts [format "slice clock: %s at depth %d behind %s, pin %.1f ps SS, %.1f ps FF; registers %+.1f ps SS, %+.1f ps FF from the top's (%.1f, %.1f)" \
        $pin $depth [[[net_driver [[[$block findInst $slice] findITerm clk_core] getNet]] getMaster] getName] \
        [clock_arrival $pin slow] [clock_arrival $pin fast] [scene_offset $slice slow] [scene_offset $slice fast] \
        [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_core fast]]
}
if {[llength [lsort -unique $depths]] != 1} {
    error "slice clock pins at depths [join $depths {, }] of the tree"
}

# LINE STROBE CLOCK
# The line strobe's budget counts from a register near the mean arrival, and the timer gives that register's
# clock path and the strobe register's no credit for the buffers that they share, so 5% on both latencies
# leaves the path a window of a few ps between setup at SS and hold at FF. The strobe register therefore
# takes its clock from a branch of its own, of RVT buffers, hung on a net of its tree path a few levels up.
# RVT slows by about 2.2 from FF to SS and the LVT tree by about 1.6, so at about the same arrival at SS the
# register is clocked earlier at FF, which its hold needs and its setup does not pay for. The branch that
# widens the window most is kept, within 20 ps of the mean arrival at both corners (sign-off allows 5% of
# the period), and only where the other sinks of its net stay within 2 ps at SS.
proc strobe_branch_build {source count master register} {
    set block [ord::get_db_block]
    set driver [net_driver $source]
    set net $source
    set insts {}
    for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] line_strobe_clock_$index]
        set beside [expr {$index == 0 && $driver ne "" ? $driver : $register}]
        lassign [$beside getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block line_strobe_clock_${index}_output]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        lappend insts $inst
    }
    set clock [$register findITerm CLK]
    $clock disconnect
    $clock connect $net
    return $insts
}

proc strobe_branch_remove {insts leaf register} {
    set clock [$register findITerm CLK]
    $clock disconnect
    foreach inst $insts {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    $clock connect $leaf
}

source $::env(PROJECT_DIR)/flow/heather_tdi/line_strobe.tcl
lassign [line_strobe_path] strobe_cells strobe_register
set strobe_leaf [[$strobe_register findITerm CLK] getNet]
set strobe_pin [get_pins [$strobe_register getName]/CLK]
estimate_parasitics -placement
set strobe_slow [clock_arrival $strobe_pin slow]
set strobe_fast [clock_arrival $strobe_pin fast]
set mean_slow [mean_clock_arrival clk_core slow]
set mean_fast [mean_clock_arrival clk_core fast]
puts [format "line strobe clock: leaf %s, %+.1f ps SS, %+.1f ps FF from the mean" [$strobe_leaf getName] \
    [expr {$strobe_slow - $mean_slow}] [expr {$strobe_fast - $mean_fast}]]
set strobe_path [tree_path $strobe_leaf]
set best {0.0}
foreach level {1 2 3 4} {
    if {$level >= [llength $strobe_path]} break
    set source [lindex $strobe_path $level]
    set sink [net_sink_pin $source]
    set sink_before [clock_arrival $sink slow]
    foreach count {1 2 3 4} {
        foreach master {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
            set insts [strobe_branch_build $source $count $master $strobe_register]
            estimate_parasitics -placement
            set slow [clock_arrival $strobe_pin slow]
            set fast [clock_arrival $strobe_pin fast]
            set disturbed [expr {[clock_arrival $sink slow] - $sink_before}]
            set gain [expr {0.95 * ($slow - $strobe_slow) + 1.05 * ($strobe_fast - $fast)}]
            set fits [expr {abs($slow - $mean_slow) <= 20.0 && abs($fast - $mean_fast) <= 20.0 && $disturbed <= 2.0}]
            puts [format "line strobe clock: %d x %s on %s: %+.1f ps SS, %+.1f ps FF from the mean, window %+.1f ps, other sinks %+.1f ps%s" \
                $count $master [$source getName] [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}] $gain $disturbed \
                [expr {$fits ? "" : ", out of bounds"}]]
            if {$fits && $gain > [lindex $best 0]} {
                set best [list $gain $source $count $master]
            }
            strobe_branch_remove $insts $strobe_leaf $strobe_register
        }
    }
}
if {[llength $best] > 1} {
    lassign $best gain source count master
    foreach inst [strobe_branch_build $source $count $master $strobe_register] {
        $inst setDoNotTouch 1
    }
    puts [format "line strobe clock: %d x %s on %s, window %+.1f ps" $count $master [$source getName] $gain]
} else {
    puts "line strobe clock: no branch widens the window, the register stays on its leaf"
}
# The register keeps its x1 size, whose setup at SS is 10 ps shorter than that of the x2 that repair chose.
$strobe_register setDoNotTouch 1
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Hold waits for the global routes, whose clock reads the slices within a few ps of the routed tree.
# The port delays follow a register near the mean arrival, which the RAM gates and the repair both move, so
# the constraints are read again before each round.
foreach round {1 2} {
    source $::env(TOP_CONSTRAINTS)
    estimate_parasitics -placement
    repair_timing_helper -setup
    detailed_placement
}
source $::env(TOP_CONSTRAINTS)
