set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(START_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set out_dir $::env(ECO_OUT)

proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return $net
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

# TARGETS IN RELEASE 2.0
# Register names are synthesis's, with the escaped brackets that the DEF keeps.
set short_flag [inst_named {u_merge.partial_short_flag$_DFF_P_}]
set partial_mask [inst_named {u_merge.partial_mask$_DFF_P_}]
set select_mask [inst_named {u_compander.select_mask$_DFF_P_}]
set short_flag_n [pin_net $short_flag QN]
set partial_mask_n [pin_net $partial_mask QN]

# Each D input of distance_base comes from a NOR2 of the base bit's complement (QN of select_base) and the
# true mask, which an inverter makes from select_mask's QN. Any other structure stops the ECO, because the
# gates below are chosen for this one.
set base_bits 12
set mask_net ""
for {set bit 0} {$bit < $base_bits} {incr bit} {
    set target [inst_named "u_compander.distance_base\\\[$bit\\\]\$_DFF_P_"]
    set base [inst_named "u_compander.select_base\\\[$bit\\\]\$_DFF_P_"]
    set d_net [pin_net $target D]
    set driver [driver_of $d_net]
    if {![string match NOR2* [master_of $driver]]} {
        error "eco: distance_base\[$bit\] D is driven by [master_of $driver], not NOR2"
    }
    set base_n [pin_net $base QN]
    set inputs [list [pin_net $driver A] [pin_net $driver B]]
    set index [lsearch -exact $inputs $base_n]
    if {$index < 0} {
        error "eco: the NOR2 of distance_base\[$bit\] does not read select_base\[$bit\] QN"
    }
    set other [lindex $inputs [expr {1 - $index}]]
    set inverter [driver_of $other]
    if {![string match INV* [master_of $inverter]] || [pin_net $inverter A] ne [pin_net $select_mask QN]} {
        error "eco: the NOR2 of distance_base\[$bit\] does not read the inverted select_mask"
    }
    if {$mask_net eq ""} {
        set mask_net $other
    } elseif {$mask_net ne $other} {
        error "eco: distance_base\[$bit\] reads another mask net"
    }
    dict set bits $bit [dict create target $target base_n $base_n d_net $d_net driver $driver]
}
puts "eco: distance_base D inputs are NOR2(select_base QN, [$mask_net getName]) for all $base_bits bits"

# SPARE MAP
# Columns: instance cell x y orientation clock_net ...
set spares {}
set map [open $::env(SPARE_MAP)]
foreach line [split [read $map] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match instance* $line]} continue
    set fields [split $line \t]
    set name [lindex $fields 0]
    if {![regexp {^spare_(nc[0-7])_(\w+)$} $name -> group role]} continue
    dict set spares $group $role [dict create inst [inst_named $name] clock [lindex $fields 5]]
}
close $map
if {[dict size $spares] != 8} {
    error "eco: the spare map holds [dict size $spares] clustered groups, not 8"
}

proc spare {group role} {
    return [dict get $::spares $group $role inst]
}

proc pin_boxes {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x0 y0
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set xs [list [$box xMin] [$box xMax]]
            set ys [list [$box yMin] [$box yMax]]
            switch $orient {
                R0 {}
                MX {set ys [list [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]]}
                MY {set xs [list [expr {$width - [$box xMax]}] [expr {$width - [$box xMin]}]]}
                R180 {
                    set xs [list [expr {$width - [$box xMax]}] [expr {$width - [$box xMin]}]]
                    set ys [list [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]]
                }
                default {error "eco: orientation $orient of [$inst getName] is not handled"}
            }
            lappend boxes [list [$layer getName] [expr {$x0 + [lindex $xs 0]}] [expr {$y0 + [lindex $ys 0]}] \
                [expr {$x0 + [lindex $xs 1]}] [expr {$y0 + [lindex $ys 1]}]]
        }
    }
    return $boxes
}

proc shape_meets {shape boxes} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            if {$layer in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] \
                    && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                return 1
            }
        }
        return 0
    }
    set name [[$shape getTechLayer] getName]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer eq $name && [$shape xMin] <= $x1 && [$shape xMax] >= $x0 && [$shape yMin] <= $y1 && [$shape yMax] >= $y0} {
            return 1
        }
    }
    return 0
}

# A spare flop's D can be freed by cutting its tie only where no tie wire runs on from D's shapes to another
# pin of the group, as it does where the router reached SI through D's own M2.
proc d_cut_clean {flop} {
    set d_iterm [$flop findITerm D]
    set tie [$d_iterm getNet]
    set d_boxes [pin_boxes $d_iterm]
    set others {}
    foreach iterm [$tie getITerms] {
        if {$iterm ne $d_iterm} {
            lappend others {*}[pin_boxes $iterm]
        }
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin [$tie getWire]
    while {[$itr next $shape]} {
        if {[shape_meets $shape $d_boxes] && [shape_meets $shape $others]} {
            return 0
        }
    }
    return 1
}

# CLIP REGISTERS
# Four flops that share one clock leaf, so that every hop of the chain sees no skew between leaves: the two
# groups whose four flops share a leaf, the fewest of them with a tie that runs on through D, and that
# stand nearest the merge and compander registers.
set reference [list $short_flag $partial_mask [dict get $bits 0 target] [dict get $bits 11 target]]
set best ""
foreach first [lsort [dict keys $spares]] {
    foreach second [lsort [dict keys $spares]] {
        if {$second <= $first} continue
        set leaves [lsort -unique [list [dict get $spares $first dff0 clock] [dict get $spares $first dff1 clock] \
            [dict get $spares $second dff0 clock] [dict get $spares $second dff1 clock]]]
        if {[llength $leaves] != 1} continue
        set unclean 0
        foreach group [list $first $second] {
            foreach role {dff0 dff1} {
                if {![d_cut_clean [spare $group $role]]} {
                    puts "eco: [[spare $group $role] getName] reaches another pin through D, whose tie then needs a new branch"
                    incr unclean
                }
            }
        }
        set cost 0
        foreach inst $reference {
            incr cost [distance [centre [spare $first dff0]] [centre $inst]]
        }
        if {$best eq "" || $unclean < [lindex $best 0] || ($unclean == [lindex $best 0] && $cost < [lindex $best 1])} {
            set best [list $unclean $cost $first $second [lindex $leaves 0]]
        }
    }
}
if {$best eq ""} {
    error "eco: no two clustered groups share a clock leaf for all four flops"
}
lassign $best unclean cost group_a group_b clip_leaf
puts "eco: clip registers in groups $group_a and $group_b on $clip_leaf"

set registers [list \
    u_merge.weight_clip [spare $group_a dff0] \
    u_merge.blend_clip [spare $group_a dff1] \
    u_merge.linear_clip [spare $group_b dff0] \
    u_compander.select_clip [spare $group_b dff1]]

# SCAN MODE
# The buffered tree of scan_mode, without inverters. The port's hold arc is set by its shortest path to a
# register, so the entry gate takes a net of the deepest level, where the new path is longer than that one,
# and of those the net with a load nearest to the gate.
set entry_gate [spare $group_a nor0]
set scan_nets {}
set front [list [list [[$block findBTerm scan_mode] getNet] 0]]
while {[llength $front] > 0} {
    lassign [lindex $front 0] net depth
    set front [lrange $front 1 end]
    lappend scan_nets [list $net $depth]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [master_of $inst]]} {
            lappend front [list [pin_net $inst Y] [expr {$depth + 1}]]
        }
    }
}
set deepest [tcl::mathfunc::max {*}[lmap item $scan_nets {lindex $item 1}]]
set scan_net ""
foreach item $scan_nets {
    lassign $item net depth
    if {$depth != $deepest} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set gap [distance [centre [$iterm getInst]] [centre $entry_gate]]
        if {$scan_net eq "" || $gap < $scan_gap} {
            set scan_net $net
            set scan_gap $gap
        }
    }
}
puts "eco: scan_mode tree of [llength $scan_nets] nets, leaf [$scan_net getName] at depth $deepest has a load [um $scan_gap] um from the entry gate"

# GATES
# Twelve base bits each take one AOI22 or OAI22 from the clustered groups, the nearest free one first:
#   AOI22 (A1 = base_n, A2 = clip_n, B1 = mask, B2 = clip_n) and OAI22 (A1 = base_n, A2 = mask, B1 = B2 = clip_n)
# both give (base & !mask) | clip, the old NOR2's value with the clip ORed in after the mask's clear.
set free_gates {}
foreach group [lsort [dict keys $spares]] {
    lappend free_gates [spare $group aoi] [spare $group oai]
}
set bit_gates {}
for {set bit 0} {$bit < $base_bits} {incr bit} {
    set target [dict get $bits $bit target]
    set nearest ""
    foreach gate $free_gates {
        set gap [distance [centre $gate] [centre $target]]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $gate
            set nearest_gap $gap
        }
    }
    set free_gates [lsearch -all -inline -not -exact $free_gates $nearest]
    dict set bit_gates $bit $nearest
}

# CONNECTIONS
# Every change is recorded, so that the splice and the checks can follow it.
set plan {}
set new_nets {}
set touched {}
set lost_pins {}
set gained_pins {}
set spare_rows {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: cannot create net $name"
    }
    $net setSigType SIGNAL
    lappend ::new_nets $net
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} return
        dict lappend ::lost_pins [$old getName] $iterm
        lappend ::plan [list disconnect [$inst getName] $pin [$old getName]]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::plan [list connect [$inst getName] $pin [$net getName]]
    if {[lsearch -exact $::new_nets $net] < 0} {
        dict lappend ::gained_pins [$net getName] $iterm
    }
}

proc use_spare {inst function inputs output} {
    set used {}
    foreach {pin net} $inputs {
        connect $inst $pin $net
        lappend used $pin=[$net getName]
    }
    lassign $output pin net
    connect $inst $pin $net
    lappend ::spare_rows [list [$inst getName] [master_of $inst] $function [join $used ,] $pin=[$net getName]]
}

set clip_short [new_net eco_clip_short]
set clip_entry [new_net eco_clip_entry]
use_spare $entry_gate "clip entry: short flag and not scan_mode" [list A $short_flag_n B $scan_net] [list Y $clip_short]
use_spare [spare $group_a and] "clip entry: and not mask" [list A $clip_short B $partial_mask_n] [list Y $clip_entry]

set chain_inverters [list [list [spare $group_a inv] A] [list [spare $group_b inv] A] [list [spare $group_b nand0] {A B}]]
set d_net $clip_entry
set stage 0
foreach {function register} $registers {
    set short [lindex [split $function .] 1]
    use_spare $register $function [list D $d_net] [list QN [new_net eco_${short}_n]]
    set q_net [pin_net $register QN]
    if {$stage < 3} {
        lassign [lindex $chain_inverters $stage] inverter pins
        set next [lindex $registers [expr {2 * $stage + 2}]]
        set next_short [lindex [split $next .] 1]
        set d_net [new_net eco_${next_short}_d]
        set inputs {}
        foreach pin $pins {
            lappend inputs $pin $q_net
        }
        use_spare $inverter "inverter to $next" $inputs [list Y $d_net]
    }
    incr stage
}
# The last register's QN would drive 24 gate inputs over about 40 um alone, at 0.55 ns of slew at SS, so
# the clip net gets the cluster's buffer nearest that register ahead of its fanout.
set select_clip [lindex $registers 7]
set buffer ""
foreach group [lsort [dict keys $spares]] {
    set candidate [spare $group buf]
    set gap [distance [centre $candidate] [centre $select_clip]]
    if {$buffer eq "" || $gap < $buffer_gap} {
        set buffer $candidate
        set buffer_gap $gap
    }
}
set clip_n [new_net eco_clip_n]
use_spare $buffer "buffer of the clip net" [list A [pin_net $select_clip QN]] [list Y $clip_n]

for {set bit 0} {$bit < $base_bits} {incr bit} {
    set gate [dict get $bit_gates $bit]
    set base_n [dict get $bits $bit base_n]
    set net [new_net eco_distance_base_$bit]
    if {[string match AOI22* [master_of $gate]]} {
        set inputs [list A1 $base_n A2 $clip_n B1 $mask_net B2 $clip_n]
    } else {
        set inputs [list A1 $base_n A2 $mask_net B1 $clip_n B2 $clip_n]
    }
    use_spare $gate "distance_base\[$bit\] with the clip" $inputs [list Y $net]
    connect [dict get $bits $bit target] D $net
}

# LISTS
set file [open $out_dir/eco_spares.tsv w]
puts $file "# Generated by eco/clip_map.tcl from $::env(START_DEF) and $::env(SPARE_MAP)"
puts $file "instance\tcell\tfunction\tinputs\toutput"
foreach row $spare_rows {
    puts $file [join $row \t]
}
close $file

set file [open $out_dir/eco_nets.tsv w]
puts $file "# Generated by eco/clip_map.tcl from $::env(START_DEF)"
puts $file "net\tchange\tpins"
proc pin_names {iterms} {
    set names {}
    foreach iterm $iterms {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [join $names ,]
}
foreach name [lsort [dict keys $gained_pins]] {
    if {[dict exists $lost_pins $name]} {
        error "eco: net $name both gains and loses pins"
    }
    puts $file "$name\tgains\t[pin_names [dict get $gained_pins $name]]"
}
foreach name [lsort [dict keys $lost_pins]] {
    puts $file "$name\tloses\t[pin_names [dict get $lost_pins $name]]"
}
foreach net $new_nets {
    puts $file "[$net getName]\tnew\t[pin_names [$net getITerms]]"
}
close $file

set file [open $out_dir/eco_plan.tsv w]
puts $file "# Generated by eco/clip_map.tcl from $::env(START_DEF)"
foreach step $plan {
    puts $file [join $step \t]
}
close $file

# SHAPES ABOVE M4
# Every touched net's wires and vias above M4, listed before the branch points are chosen. Branches and cuts
# stay on V1 to M4, so these shapes are kept.
set routing_level(M4) [[[$db getTech] findLayer M4] getRoutingLevel]
proc upper_layer {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set layer [$via getTopLayer]
    } else {
        set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $::routing_level(M4)} {
        return [$layer getName]
    }
    return ""
}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set file [open $out_dir/upper_shapes.tsv w]
puts $file "# Generated by eco/clip_map.tcl from $::env(START_DEF)"
puts $file "net\tchange\tlayer\tshape\tx0_um\ty0_um\tx1_um\ty1_um"
set upper_count 0
foreach name [concat [lsort [dict keys $gained_pins]] [lsort [dict keys $lost_pins]]] {
    set change [expr {[dict exists $gained_pins $name] ? "gains" : "loses"}]
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr next $shape]} {
        set layer [upper_layer $shape]
        if {$layer eq ""} continue
        set kind [expr {[$shape isVia] ? "via [[expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] getName]" : "wire"}]
        puts $file "$name\t$change\t$layer\t$kind\t[um [$shape xMin]]\t[um [$shape yMin]]\t[um [$shape xMax]]\t[um [$shape yMax]]"
        incr upper_count
    }
}
close $file
puts "eco: [dict size $gained_pins] nets gain pins, [dict size $lost_pins] lose pins, [llength $new_nets] are new; $upper_count shapes above M4 on the old nets (upper_shapes.tsv)"

# PINS OF THE CHANGED NETS
# Every pin shape of the nets that lose a pin, kept and lost, so that the splice can cut each lost pin's
# stub back to the wire that still joins the kept pins.
set file [open $out_dir/eco_pins.tsv w]
puts $file "# Generated by eco/clip_map.tcl from $::env(START_DEF)"
puts $file "net\tpin\tstatus\tlayer\tx0\ty0\tx1\ty1"
foreach name [lsort [dict keys $lost_pins]] {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]] > 0} {
        error "eco: net $name, which loses a pin, has a port"
    }
    foreach status {kept lost} iterms [list [$net getITerms] [dict get $lost_pins $name]] {
        foreach iterm $iterms {
            foreach box [pin_boxes $iterm] {
                puts $file "$name\t[[$iterm getInst] getName]/[[$iterm getMTerm] getName]\t$status\t[join $box \t]"
            }
        }
    }
}
close $file
puts "eco: connection plan written"
