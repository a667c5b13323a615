source $::env(PROJECT_DIR)/flow/scripts/corner_libs.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# CORNERS
define_corners slow fast
foreach {corner lib_corner} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
read_db $::env(ODB_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set hold_target $::env(ECO_HOLD_TARGET)
set band $::env(ECO_EDGE_BAND)
set buffer_limit $::env(ECO_HOLD_BUFFER_LIMIT)

proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}

set new_cells {}
proc new_cell {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name"
    }
    lappend ::new_cells $inst
    return $inst
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every old instance keeps its place, master and connections unless named below.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set fixed_nets {}
foreach net [$block getNets] {
    dict set fixed_nets [$net getName] 1
}

# BOUNDARY REGISTERS
# The top rests on the slice's timing views, so no view arc may move. Registers that take a north or south
# input or drive an output are boundary registers: their leaf clock nets get no new sink, and the scan
# chain is not opened next to them. The reset and scan controls reach nearly every register and do not
# count.
set boundary {}
set quiet_inputs [get_ports {clk_core rst_core_n scan_en scan_mode}]
set inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $quiet_inputs $port] < 0} {
        lappend inputs $port
    }
}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set name [get_full_name $pin]
    dict set boundary [string range $name 0 [expr {[string last / $name] - 1}]] 1
}
proc is_boundary {inst} {
    return [dict exists $::boundary [string map {\\ {}} [$inst getName]]]
}
set boundary_leaves {}
foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]] || ![is_boundary $inst]} continue
    dict set boundary_leaves [[pin_net $inst CLK] getName] 1
}
puts "eco: [dict size $boundary] boundary registers on [dict size $boundary_leaves] leaf clock nets"

# Each old net's wire, so that nets that the router lays again without a changed pin are found.
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    return [odb::dbWire_getLength $wire]:[$wire count]
}
set old_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set old_wires [$net getName] [wire_signature $net]
}

# The router follows the nets that change from here on.
global_route -start_incremental

# MASK REGISTERS
# One register on each mask bit, named as synthesis of the patched RTL names them, so that equivalence
# pairs them by name. Each takes its neighbour's scan flop master.
set flop SDFHx1_ASAP7_75t_R
set mask_low [new_cell $flop "u_merge.cal_word\\\[26\\\]\$_DFF_P_"]
set mask_high [new_cell $flop "u_merge.cal_word\\\[58\\\]\$_DFF_P_"]
set stage_names {collect offset partial weight blend linear}
set stages {}
foreach stage $stage_names {
    lappend stages [new_cell $flop "u_merge.${stage}_mask\$_DFF_P_"]
}
set select_mask [new_cell $flop "u_compander.select_mask\$_DFF_P_"]
set registers [concat [list $mask_low $mask_high] $stages [list $select_mask]]

# PIN INPUTS
# Each pin gets an input buffer, as every other input has, and the hold chain follows it.
set hold_chains {}
foreach {bit register} [list 26 $mask_low 58 $mask_high] {
    set port_net [[$block findBTerm "cal_rsp_data\[$bit\]"] getNet]
    set buffer [new_cell BUFx2_ASAP7_75t_R mask_input$bit]
    connect $buffer A $port_net
    set net [new_net mask_pin$bit]
    connect $buffer Y $net
    connect $register D $net
    dict set hold_chains $bit [list $register $buffer]
}

# HALF SELECT
# The word half is selected as for the gain: the cell that loads collect_gain[0] shows which select net
# goes with which half, and the mask select copies it.
set gain_driver [[[pin_net [inst_named "u_merge.collect_gain\\\[0\\\]\$_DFF_P_"] D] getFirstOutput] getInst]
if {[[$gain_driver getMaster] getName] ne "OAI22x1_ASAP7_75t_R"} {
    error "eco: collect_gain\[0\] is loaded by [[$gain_driver getMaster] getName], not OAI22x1"
}
set low_qn [pin_net [inst_named "u_merge.cal_word\\\[0\\\]\$_DFF_P_"] QN]
set high_qn [pin_net [inst_named "u_merge.cal_word\\\[32\\\]\$_DFF_P_"] QN]
if {[pin_net $gain_driver A2] eq $low_qn && [pin_net $gain_driver B2] eq $high_qn} {
    set low_select [pin_net $gain_driver A1]
    set high_select [pin_net $gain_driver B1]
} elseif {[pin_net $gain_driver B2] eq $low_qn && [pin_net $gain_driver A2] eq $high_qn} {
    set low_select [pin_net $gain_driver B1]
    set high_select [pin_net $gain_driver A1]
} else {
    error "eco: the gain select does not take cal_word\[0\] and cal_word\[32\]"
}
set select [new_cell OAI22x1_ASAP7_75t_R mask_half_select]
set net [new_net mask_low_n]
connect $mask_low QN $net
connect $select A1 $low_select
connect $select A2 $net
set net [new_net mask_high_n]
connect $mask_high QN $net
connect $select B1 $high_select
connect $select B2 $net
set net [new_net mask_half]
connect $select Y $net
connect [lindex $stages 0] D $net

# STAGES
# The scan flops have only QN, so an inverter between stages keeps every register at the RTL's value.
set chain [concat $stages [list $select_mask]]
for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    set from [lindex $chain $index]
    set to [lindex $chain [expr {$index + 1}]]
    set name [lindex [concat $stage_names select] [expr {$index + 1}]]
    set net [new_net mask_${name}_n]
    connect $from QN $net
    set inverter [new_cell INVx1_ASAP7_75t_R mask_invert_$name]
    connect $inverter A $net
    set net [new_net mask_$name]
    connect $inverter Y $net
    connect $to D $net
}

# GATES
# A masked beat loads 0 into select_linear and, a cycle later, distance_base. The inverted mask from
# the register's QN clears each D input through an AND gate.
set linear_mask_n [pin_net [lindex $stages end] QN]
set select_mask_n [new_net mask_base_n]
connect $select_mask QN $select_mask_n
set gated_nets {}
foreach {register bits mask_net} [list select_linear 20 $linear_mask_n distance_base 12 $select_mask_n] {
    for {set bit 0} {$bit < $bits} {incr bit} {
        set target [inst_named "u_compander.$register\\\[$bit\\\]\$_DFF_P_"]
        set data [pin_net $target D]
        set gate [new_cell AND2x2_ASAP7_75t_R mask_gate_${register}_$bit]
        [$target findITerm D] disconnect
        connect $gate A $data
        connect $gate B $mask_net
        set net [new_net mask_${register}_$bit]
        connect $gate Y $net
        connect $target D $net
        dict set gated_nets [$data getName] $data
    }
}

# PLACEMENT TARGETS
# Each new cell goes to the mean of the pins that it connects to, found over a few rounds because new
# cells connect to each other. Supply and clock nets do not count.
proc net_points {net skip} {
    set points {}
    if {[$net getSigType] ne "SIGNAL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $skip} continue
        lappend points [iterm_xy $iterm]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

proc place_targets {cells rounds} {
    foreach inst $cells {
        if {[$inst getPlacementStatus] eq "NONE"} {
            $inst setLocation 0 0
            $inst setPlacementStatus PLACED
        }
    }
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
                # a net with many loads counts as its driver and one load, so that it does not pull far
                foreach point [lrange [net_points $net $inst] 0 3] {
                    lassign $point x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count == 0} continue
            set width [[$inst getMaster] getWidth]
            $inst setLocation [expr {round($sum_x / $count - $width / 2)}] [expr {round($sum_y / $count)}]
        }
    }
}
place_targets $new_cells 40

# CLOCK AND SCAN
# A new register joins the leaf clock net and the scan enable of the nearest old register that is no
# boundary register, whose leaf clocks none, and whose scan input comes from a register that is none
# either. It enters that register's scan chain just ahead of it.
proc scan_source {inst} {
    set net [pin_net $inst SI]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match "SDFH*" $master]} {
            return $source
        }
        if {![string match "BUF*" $master] && ![string match "INV*" $master]} {
            return ""
        }
        set net [pin_net $source A]
    }
    return ""
}

set old_flops {}
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]] && [lsearch -exact $registers $inst] < 0} {
        lappend old_flops $inst
    }
}
set taken {}
set scan_report {}
foreach register $registers {
    lassign [iterm_xy [$register findITerm D]] x y
    set best ""
    set best_distance 1e30
    foreach inst $old_flops {
        if {[dict exists $taken [$inst getName]]} continue
        lassign [iterm_xy [$inst findITerm D]] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance >= $best_distance} continue
        if {[is_boundary $inst] || [dict exists $boundary_leaves [[pin_net $inst CLK] getName]]} continue
        set source [scan_source $inst]
        if {$source eq "" || [is_boundary $source]} continue
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set taken [$best getName] 1
    connect $register CLK [pin_net $best CLK]
    connect $register SE [pin_net $best SE]
    set scan_in [pin_net $best SI]
    [$best findITerm SI] disconnect
    connect $register SI $scan_in
    set qn [pin_net $register QN]
    if {$qn eq "NULL"} {
        set qn [new_net mask_scan_[llength $scan_report]]
        connect $register QN $qn
    }
    connect $best SI $qn
    lappend scan_report [list [$register getName] [$best getName] [pin_net $best CLK]]
    puts "eco: [$register getName] clocked by [[pin_net $best CLK] getName], scan ahead of [$best getName]"
}
place_targets $new_cells 10

# LEGAL PLACES
# Filler cells within a few microns of a new cell give way, every old cell is locked, and the legalizer
# moves only the new cells. The filler goes back into what is left once the routing is done.
set fill_masters {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
set window_x 3000
set window_y 600
set removed_fill 0

proc clear_fill {cells} {
    foreach inst $cells {
        set box [$inst getBBox]
        set x_min [expr {[$box xMin] - $::window_x}]
        set x_max [expr {[$box xMax] + $::window_x}]
        set y_min [expr {[$box yMin] - $::window_y}]
        set y_max [expr {[$box yMax] + $::window_y}]
        foreach other [$::block getInsts] {
            if {[lsearch -exact $::fill_masters [[$other getMaster] getName]] < 0} continue
            set other_box [$other getBBox]
            if {[$other_box xMax] <= $x_min || [$other_box xMin] >= $x_max} continue
            if {[$other_box yMax] <= $y_min || [$other_box yMin] >= $y_max} continue
            odb::dbInst_destroy $other
            incr ::removed_fill
        }
    }
}

proc legalize {cells} {
    clear_fill $cells
    set locked {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $cells $inst] >= 0} continue
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {40 10}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize $new_cells

# HOLD OF THE MASK PINS
# The top's registers that drive cal_rsp_data[26] and [58] are clocked ahead of ours, which the ECO's
# constraints give as a negative minimum input delay. Buffers go between the input buffer and the
# register until the fast corner's hold slack, on wires estimated from the placement, reaches the target.
estimate_parasitics -placement
proc hold_slack {register} {
    set pin [get_pins "[$register getName]/D"]
    set path [find_timing_paths -to $pin -path_delay min -corner fast]
    return [get_property $path slack]
}

set hold_buffers {}
dict for {bit chain} $hold_chains {
    lassign $chain register input
    set count 0
    while {[set slack [hold_slack $register]] < $hold_target} {
        if {$count == $buffer_limit} {
            error "eco: cal_rsp_data\[$bit\] hold is $slack ps with $count buffers"
        }
        incr count
        set net [pin_net $register D]
        set buffer [new_cell BUFx2_ASAP7_75t_R mask_hold${bit}_$count]
        [$register findITerm D] disconnect
        connect $buffer A $net
        set out [new_net mask_delayed${bit}_$count]
        connect $buffer Y $out
        connect $register D $out
        lassign [iterm_xy [$register findITerm D]] rx ry
        lassign [iterm_xy [$input findITerm A]] ix iy
        $buffer setLocation [expr {round(($rx + $ix) / 2)}] [expr {round(($ry + $iy) / 2)}]
        $buffer setPlacementStatus PLACED
        legalize [list $buffer]
        lappend hold_buffers $buffer
        estimate_parasitics -placement
    }
    puts [format "eco: cal_rsp_data\[%s\] hold at FF %.1f ps on placement estimates, %d buffers" $bit $slack $count]
}
check_placement -verbose

# Synthesis and sign-off read the netlist back, where a cell and a net may not share a name.
foreach inst $new_cells {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        error "eco: [$inst getName] names a cell and a net"
    }
}

# ROUTING
# Only nets with a new or changed pin lose their wires, and the router lays them again.
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    if {[$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $new_cells] cells added, $removed_fill filler cells removed, [dict size $touched] nets to route again"
# Every other net keeps its wires.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    $net setDoNotTouch 1
    lappend held $net
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
foreach net $held {
    $net setDoNotTouch 0
}

filler_placement $fill_masters
global_connect
check_placement -verbose

set rerouted_others {}
dict for {name signature} $old_wires {
    if {[dict exists $touched $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_signature $net] ne $signature} {
        lappend rerouted_others $name
    }
}
puts "eco: [llength $rerouted_others] nets without a changed pin were laid again: $rerouted_others"

# SCAN CHAINS
# Every chain is traced from its scan_in through buffers and inverters to its scan_out. A scan flop
# inverts, so a chain of odd length inverts.
set chain_output [open $::env(ECO_SCAN_CHAINS) w]
puts $chain_output "# chain scan_in scan_out clock flops inverted"
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[string match "scan_in*" [$bterm getName]] ? [$bterm getName] : [continue]}}]] {
    regexp {\[(\d+)\]} $port -> chain
    set net [[$block findBTerm $port] getNet]
    set flops 0
    set inversions 0
    set end ""
    while {$end eq ""} {
        set frontier [list [list $net 0]]
        set next ""
        for {set depth 0} {$depth < 6 && $next eq "" && $end eq ""} {incr depth} {
            set later {}
            foreach item $frontier {
                lassign $item current inverted
                foreach bterm [$current getBTerms] {
                    if {[$bterm getName] eq "scan_out\[$chain\]"} {
                        set end [$bterm getName]
                        set inversions [expr {$inversions + $inverted}]
                    }
                }
                foreach iterm [$current getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "SI" && $next eq ""} {
                        set next $inst
                        set inversions [expr {$inversions + $inverted}]
                    } elseif {[string match "BUF*" $master]} {
                        lappend later [list [pin_net $inst Y] $inverted]
                    } elseif {[string match "INV*" $master]} {
                        lappend later [list [pin_net $inst Y] [expr {1 - $inverted}]]
                    }
                }
            }
            set frontier $later
        }
        if {$end ne ""} break
        if {$next eq ""} {
            error "eco: chain $chain breaks after $flops flops"
        }
        incr flops
        incr inversions
        set net [pin_net $next QN]
        if {$flops > 20000} {
            error "eco: chain $chain does not end"
        }
    }
    puts $chain_output "$chain $port $end clk_core $flops [expr {$inversions % 2}]"
    puts "eco: chain $chain, $flops flops, [expr {$inversions % 2 ? {inverting} : {not inverting}}]"
}
close $chain_output

# NORTH EDGE BAND
# The slice's abstract copies its M4 to M6 shapes within the band at the north edge, so the mask pins'
# nets must leave it on the pin's own M5 track.
set die_top [[$block getDieArea] yMax]
set band_bottom [expr {$die_top - round($band * 1000)}]
set band_shapes 0
foreach bit {26 58} {
    set bterm [$block findBTerm "cal_rsp_data\[$bit\]"]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set wire [[$bterm getNet] getWire]
    if {$wire eq "NULL"} {
        error "eco: cal_rsp_data\[$bit\] has no wire"
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[$shape getTechVia] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {[$shape yMax] <= $band_bottom} continue
        set on_track [expr {$layer eq "M5" && [$shape xMin] >= [$pin_box xMin] && [$shape xMax] <= [$pin_box xMax]}]
        puts "eco: cal_rsp_data\[$bit\] shape in the edge band on $layer ([$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]) [expr {$on_track ? {on the pin track} : {OFF THE PIN TRACK}}]"
        if {!$on_track} {
            incr band_shapes
        }
    }
}
if {$band_shapes > 0} {
    write_db $::env(ECO_ODB).band
    error "eco: $band_shapes shapes of the mask pins' nets stand in the north edge band off the pin track"
}

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set path [find_timing_paths -path_delay $delay -corner $corner]
        puts [format "eco: %s %s %.1f ps at %s" $corner $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
dict for {bit chain} $hold_chains {
    lassign $chain register input
    puts [format "eco: cal_rsp_data\[%s\] hold at FF %.1f ps extracted" $bit [hold_slack $register]]
}
report_checks -path_delay min -corner fast -through [get_pins mask_*/*] -group_path_count 5 -format end
report_checks -path_delay max -corner slow -through [get_pins mask_*/*] -group_path_count 5 -format end
write_db $::env(ECO_ODB)
