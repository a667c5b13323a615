set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $::scan_port_buffer]
if {$buffer_master eq "NULL"} {
    error "no buffer master $::scan_port_buffer for the scan ports"
}
set chain_ends_barred [expr {[info exists ::scan_chain_end_barred] ? $::scan_chain_end_barred : {}}]
set lane_width [expr {[info exists ::scan_lane_width] ? $::scan_lane_width : 3.0}]

proc center_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {inst} {
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_location {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A port buffer stands next to its pin, inside the core, and detailed placement legalizes it.
proc add_port_buffer {name master x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "scan stitch: net $name exists already"
    }
    return $net
}

# SCAN FLOPS
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        lappend scan_flops $inst
    }
}

set clocks [lsort -unique [lmap chain $::scan_chains {lindex $chain 0}]]
set flops_of {}
set found 0
foreach clock $clocks {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SI] ne "NULL"} {
            lappend flops $inst
        }
    }
    dict set flops_of $clock $flops
    incr found [llength $flops]
}
if {$found != [llength $scan_flops]} {
    error "scan stitch: [llength $scan_flops] scan flops, but $found of them on the clocks $clocks"
}

# SCAN OUT PORTS
# The RTL ties scan_out low. The ports leave the tie's net, and a tie left with no load goes too.
set old_nets {}
foreach chain $::scan_chains {
    set bterm [$block findBTerm [lindex $chain 2]]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port [lindex $chain 2]"
    }
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        dict set old_nets [$net getName] $net
    }
}
set kept 0
dict for {name net} $old_nets {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] == 0 && [llength $iterms] == 1} {
        set tie [[lindex $iterms 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            continue
        }
    }
    # The net keeps its other loads under a new name, since each port's own net takes the port's name.
    $net rename scan_out_tie$kept
    incr kept
}

# ORDER BY LOCATION
# The flops of each clock are cut into strips of equal count from west to east, one strip a chain, and
# the chains take the strips in the order of their ports along the edge. Each strip is walked in an even
# number of lanes, down and up in turn, so that a chain starts and ends at the north edge.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out clock flops inverted"
set chain_index 0
foreach clock $clocks {
    set chains [lsearch -all -inline -exact -index 0 $::scan_chains $clock]
    set chains [lsort -integer -index 1 [lmap chain $chains {
        list $chain [lindex [port_location [$block findBTerm [lindex $chain 1]]] 0]
    }]]
    set chains [lmap chain $chains {lindex $chain 0}]
    set flops [lsort -integer -index 1 [lmap inst [dict get $flops_of $clock] {list $inst [center_x $inst] [center_y $inst]}]]
    set count [llength $flops]
    set strips [llength $chains]
    set start 0
    for {set strip 0} {$strip < $strips} {incr strip} {
        set end [expr {($strip + 1) * $count / $strips}]
        set members [lrange $flops $start [expr {$end - 1}]]
        set start $end

        set west [lindex $members 0 1]
        set east [lindex $members end 1]
        set lanes [expr {max(2, 2 * round(($east - $west) / (2.0 * [ord::microns_to_dbu $lane_width])))}]
        set lane_pitch [expr {max(1.0, double($east - $west + 1) / $lanes)}]
        set keyed {}
        foreach member $members {
            lassign $member inst x y
            set lane [expr {min($lanes - 1, int(($x - $west) / $lane_pitch))}]
            set height [expr {$lane % 2 == 0 ? -$y : $y}]
            lappend keyed [list $inst $lane $height]
        }
        set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]

        # A chain must not end on the first stage of a synchronizer.
        if {[llength $chain_ends_barred] > 0} {
            set last [expr {[llength $order] - 1}]
            for {set index $last} {$index >= 0} {incr index -1} {
                set name [[lindex $order $index] getName]
                if {![tcl::mathop::| {*}[lmap pattern $chain_ends_barred {string match $pattern $name}] 0]} break
            }
            if {$index < 0} {
                error "scan stitch: every flop of a chain on $clock is barred from its end"
            }
            set swap [lindex $order $index]
            lset order $index [lindex $order $last]
            lset order $last $swap
        }

        # STITCH
        set in_name [lindex $chains $strip 1]
        set out_name [lindex $chains $strip 2]
        set in_port [$block findBTerm $in_name]
        set in_net [$in_port getNet]
        if {$in_net eq "NULL"} {
            set in_net [new_net $in_name]
            $in_port connect $in_net
        }
        lassign [port_location $in_port] x y
        set in_buffer [add_port_buffer scan_chain${chain_index}_in_buffer $buffer_master $x $y]
        [$in_buffer findITerm A] connect $in_net
        set previous [new_net scan_chain${chain_index}_head]
        [$in_buffer findITerm Y] connect $previous

        set link 0
        foreach inst $order {
            set scan_in [$inst findITerm SI]
            $scan_in disconnect
            $scan_in connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [new_net scan_chain${chain_index}_link$link]
                $output connect $previous
            }
            incr link
        }

        set out_port [$block findBTerm $out_name]
        set out_net [new_net $out_name]
        $out_port connect $out_net
        lassign [port_location $out_port] x y
        set out_buffer [add_port_buffer scan_chain${chain_index}_out_buffer $buffer_master $x $y]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm Y] connect $out_net

        # Every flop drives the next from QN, so a chain of odd length inverts.
        set length [llength $order]
        puts $report "$chain_index $in_name $out_name $clock $length [expr {$length % 2}]"
        puts [format "scan chain %d: %s to %s on %s, %d flops, %s" $chain_index $in_name $out_name $clock \
            $length [expr {$length % 2 ? "inverting" : "not inverting"}]]
        incr chain_index
    }
}
close $report

global_connect
estimate_parasitics -placement
