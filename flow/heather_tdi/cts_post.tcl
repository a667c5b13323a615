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

# SLICE CLOCK ALIGNMENT
# The tree builder feeds each slice's clock pin early by the slice's insertion delay, but the routed slices'
# registers still came 39 to 45 ps after the top's own at SS in revision A of commit 69ac04c, against 14 to
# 18 ps before the RAM gates had buffers of their own (they had slowed the top's registers). Hold into the
# slices' sample inputs then needed 1,000 buffers, and flat timing, which counts the port budgets from the
# mean of all registers, missed setup on a sample input by 12.2 ps. The placement estimate reads the slices
# 25 to 35 ps earlier against the top's registers than the routed tree does, so the buffer that drives each
# slice's clock pin takes the faster cell that brings the slice's registers nearest to 15 ps ahead of the
# top's registers in this estimate.
proc slice_insertion {variable} {
    foreach file $::env($variable) {
        if {![string match *tdi_slice_*.lib $file]} continue
        set input [open $file]
        set text [read $input]
        close $input
        if {[regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\(\"([-0-9.]+)} $text -> delay]} {
            return $delay
        }
    }
    error "no slice view with a max_clock_tree_path in $variable"
}
set ::slice_insertion [dict create slow [slice_insertion SLOW_LIB_FILES] fast [slice_insertion FAST_LIB_FILES]]

proc slice_offset {slice scene} {
    expr {[clock_arrival $slice/clk_core $scene] + [dict get $::slice_insertion $scene] \
        - [mean_clock_arrival clk_core $scene]}
}

set slice_target -15.0
foreach slice [get_cells -filter "ref_name == tdi_slice" *] {
    set name [get_full_name $slice]
    set driver ""
    foreach iterm [[[[$block findInst $name] findITerm clk_core] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts "WARNING slice clock: $name is not driven by a tree buffer, left as it is"
        continue
    }
    set best [list [expr {abs([slice_offset $name slow] - $slice_target)}] [[$driver getMaster] getName]]
    set first [slice_offset $name slow]
    foreach master {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {
        $driver swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set distance [expr {abs([slice_offset $name slow] - $slice_target)}]
        if {$distance < [lindex $best 0]} { set best [list $distance $master] }
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    puts [format "slice clock: %s driven by %s (%s), registers %+.1f ps from the top's at SS before, %+.1f ps after (%+.1f ps at FF)" \
        $name [$driver getName] [lindex $best 1] $first [slice_offset $name slow] [slice_offset $name fast]]
}
detailed_placement

# SLICE CLOCK PINS
foreach slice [get_cells -filter "ref_name == tdi_slice" *] {
    set pin [get_full_name [get_pins [get_full_name $slice]/clk_core]]
    puts [format "slice clock: %s at %.1f ps SS, %.1f ps FF; registers at %.1f ps SS, %.1f ps FF" $pin \
        [clock_arrival $pin slow] [clock_arrival $pin fast] \
        [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_core fast]]
}

# SETUP REPAIR
# Hold waits for the global routes. The placement estimate puts the tree about 90 ps later than extraction
# does, and hold buffers placed against it sat on setup paths that met hold by 90 ps once routed.
# The port delays follow a register near the mean arrival, which the RAM gates and the repair both move, so
# the constraints are read again before each round.
foreach round {1 2} {
    source $::env(TOP_CONSTRAINTS)
    estimate_parasitics -placement
    repair_timing_helper -setup
    detailed_placement
}
source $::env(TOP_CONSTRAINTS)
