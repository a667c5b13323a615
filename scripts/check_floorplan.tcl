foreach name {CHECK_DEF CHECK_LEFS CHECK_TARGETS CHECK_CONFIG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}
set reference [expr {[info exists ::env(CHECK_REFERENCE_DEF)] ? $::env(CHECK_REFERENCE_DEF) : ""}]
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_TARGETS) $::env(CHECK_CONFIG) $reference] {
    if {![file readable $file]} {
        puts "FAIL setup: $file cannot be read"
        exit 1
    }
}

source $::env(CHECK_TARGETS)

# Flow settings are the plain assignments of the level's config.mk.
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config

set failures 0
proc verdict {ok item text} {
    upvar #0 failures failures
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr failures
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} { ord::dbu_to_microns $value }

set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# SETTINGS
set layer_order [lmap layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
}]
foreach {key target} [list MIN_ROUTING_LAYER $min_routing_layer MAX_ROUTING_LAYER $max_routing_layer] {
    set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
    verdict [expr {$value eq $target}] settings:$key "$value, target $target"
}
if {[info exists channel_limit]} {
    set value [expr {[dict exists $settings CHANNEL_LIMIT] ? [dict get $settings CHANNEL_LIMIT] : "unset"}]
    verdict [expr {[string is double -strict $value] && $value <= $channel_limit}] settings:CHANNEL_LIMIT \
        "$value um, bound $channel_limit um"
}

# OUTLINE
set die_width [um [$die dx]]
if {[info exists die_width_step]} {
    set groups [expr {$die_width / $die_width_step}]
    verdict [expr {abs($groups - round($groups)) < 1e-6}] outline:width \
        "$die_width um, [format %.3f $groups] groups of $die_width_step um"
}

# Revision A's outline holds the ratio band. Revision B, checked against revision A's layout, keeps its
# width and at most the given share of its rows.
proc outline_of {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+)} $text -> units] ||
        ![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
        return ""
    }
    list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]
}
set die_height [um [$die dy]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set outline_a [list $die_width $die_height]
if {$reference ne ""} {
    set outline_a [outline_of $reference]
    if {$outline_a eq ""} {
        verdict 0 outline:reference "no DIEAREA in $reference"
        set outline_a [list $die_width $die_height]
    }
}
lassign $outline_a width_a height_a
if {[info exists aspect_band]} {
    lassign $aspect_band low high
    set ratio [expr {$width_a / $height_a}]
    verdict [expr {$ratio >= $low && $ratio <= $high}] outline:ratio \
        "[format %.3f $width_a] x [format %.3f $height_a] um of revision A, [format %.2f $ratio]:1, band $low to $high"
}
if {$reference ne "" && [info exists reference_height_share]} {
    set rows [expr {round($die_height / $row_height)}]
    set rows_a [expr {round($height_a / $row_height)}]
    set allowed [expr {int(floor($reference_height_share * $rows_a + 1e-9))}]
    verdict [expr {abs($die_width - $width_a) < 1e-6}] outline:revision_width \
        "$die_width um, revision A $width_a um"
    verdict [expr {$rows <= $allowed}] outline:revision_height \
        "$rows rows ([format %.2f [expr {100.0 * $rows / $rows_a}]]% of revision A's $rows_a), bound $allowed rows"
}

# UTILIZATION
# Standard cells with taps and buffers, without fill and decap, over the core less the macros in it.
# Spare cells are counted, and their share is stated.
set cell_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match -nocase *DECAP* [$master getName]] || [string match -nocase *FILL* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_count
    }
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set overlap_x [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set overlap_y [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
        set macro_area [expr {$macro_area + [um $overlap_x] * [um $overlap_y]}]
    }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
verdict [expr {$utilization <= $max_utilization_pct}] utilization \
    "[format %.1f $utilization]% ([format %.0f $cell_area] um2 of [format %.0f $free_area] um2), bound $max_utilization_pct%"
if {[info exists target_utilization_pct]} {
    verdict [expr {abs($utilization - $target_utilization_pct) <= $utilization_tolerance_pct}] utilization:target \
        "[format %.1f $utilization]%, target $target_utilization_pct% within $utilization_tolerance_pct points"
}
puts "NOTE utilization:spares: $spare_count spare cells, [format %.1f $spare_area] um2 counted above, [format %.1f [expr {$utilization - 100.0 * ($cell_area - $spare_area) / $free_area}]] points"

# MACROS
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    if {[dict exists $orientations $master]} {
        verdict [expr {$orient in [dict get $orientations $master]}] macro:[$inst getName] \
            "$master in $orient, allowed [dict get $orientations $master]"
    } else {
        verdict 0 macro:[$inst getName] "$master has no allowed orientation in the targets"
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    if {!$inside} {
        verdict 0 macro:[$inst getName] "lies outside the die"
    }
}

# PIN EDGES
# A macro's signal pins face the pins of the macro beneath it that they serve.
proc mean_pin_x {inst pattern} {
    set xs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || ![string match $pattern [$mterm getName]]} continue
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
    if {![llength $xs]} { return "" }
    expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}
}
if {[info exists pin_edges]} {
    foreach {master pattern} $pin_edges {
        foreach inst $macros {
            if {[[$inst getMaster] getName] ne $master} continue
            set box [$inst getBBox]
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set served ""
            foreach other $macros {
                set below [$other getBBox]
                if {[$below yMax] <= [$box yMin] && [$below xMin] <= $centre && [$below xMax] >= $centre} { set served $other }
            }
            if {$served eq ""} {
                verdict 0 edge:[$inst getName] "no macro beneath it"
                continue
            }
            set target [mean_pin_x $served $pattern]
            set pins [mean_pin_x $inst *]
            set faces [expr {$pins > $centre ? $target >= [$box xMax] : $target <= [$box xMin]}]
            verdict $faces edge:[$inst getName] "pin edge [expr {$pins > $centre ? "east" : "west"}], [$served getName] $pattern pins at [format %.1f [um [expr {round($target)}]]] um"
        }
    }
}

# KEEP-OUTS
# No standard cell may overlap a placement blockage or come nearer a macro than the keep-out.
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set keepout [ord::microns_to_dbu $macro_keepout]
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set around [$macro getBBox]
        if {[overlaps $box [expr {[$around xMin] - $keepout + 1}] [expr {[$around yMin] - $keepout + 1}] \
                [expr {[$around xMax] + $keepout - 1}] [expr {[$around yMax] + $keepout - 1}]]} {
            if {$intruders < 5} { puts "  [$inst getName] within $macro_keepout um of [$macro getName]" }
            incr intruders
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set area [$blockage getBBox]
        if {[overlaps $box [$area xMin] [$area yMin] [$area xMax] [$area yMax]]} {
            if {$intruders < 5} { puts "  [$inst getName] inside a placement blockage" }
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] keepouts "$intruders standard cells in keep-outs or placement blockages"

# CHANNELS
# Facing macros of the listed kinds stand at most the channel bound apart, and each gap is a placement blockage.
if {[info exists channel_masters]} {
    set facing [lmap inst $macros {
        if {[[$inst getMaster] getName] ni $channel_masters} continue
        set inst
    }]
    set widest 0.0
    set open_channels 0
    foreach left $facing {
        set box [$left getBBox]
        set nearest ""
        foreach right $facing {
            set other [$right getBBox]
            if {[$other xMin] < [$box xMax] || [$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
            if {$nearest eq "" || [$other xMin] < [[$nearest getBBox] xMin]} { set nearest $right }
        }
        if {$nearest eq ""} continue
        set gap [expr {[[$nearest getBBox] xMin] - [$box xMax]}]
        set widest [expr {max($widest, [um $gap])}]
        set covered 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {![$blockage isSoft] && [$area xMin] <= [$box xMax] && [$area xMax] >= [[$nearest getBBox] xMin]} {
                set covered 1
            }
        }
        if {$gap > 0 && !$covered} {
            puts "  no placement blockage between [$left getName] and [$nearest getName]"
            incr open_channels
        }
    }
    verdict [expr {$widest <= $channel_limit}] channels:width "widest channel [format %.3f $widest] um, bound $channel_limit um"
    verdict [expr {$open_channels == 0}] channels:blockage "$open_channels channels without a placement blockage"

    set row_top 0
    set row_left ""
    set row_right 0
    foreach inst $facing {
        set box [$inst getBBox]
        set row_top [expr {max($row_top, [$box yMax])}]
        set row_left [expr {$row_left eq "" ? [$box xMin] : min($row_left, [$box xMin])}]
        set row_right [expr {max($row_right, [$box xMax])}]
    }
    set band_gap ""
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area yMin] == $row_top && [$area xMin] <= $row_left && [$area xMax] >= $row_right} {
            set band_gap [um [$area getDY]]
        }
    }
    verdict [expr {$band_gap ne "" && $band_gap <= $channel_limit}] channels:band \
        "blocked channel above the macro row: [expr {$band_gap eq "" ? "none" : "$band_gap um"}], bound $channel_limit um"
}

# PINS
proc pin_side {box die} {
    if {[$box xMin] == [$die xMin]} { return W }
    if {[$box xMax] == [$die xMax]} { return E }
    if {[$box yMin] == [$die yMin]} { return S }
    if {[$box yMax] == [$die yMax]} { return N }
    return inside
}
set misplaced 0
set unmatched 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    if {$wanted eq ""} {
        puts "  $name has no side in the targets"
        incr unmatched
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        puts "  $name is not placed"
        incr misplaced
        continue
    }
    foreach bpin $pins {
        foreach shape [$bpin getBoxes] {
            set side [pin_side $shape $die]
            set layer [[$shape getTechLayer] getName]
            set bad [expr {$side ne $wanted}]
            if {[lsearch $layer_order $layer] < [lsearch $layer_order $min_routing_layer]
                    || [lsearch $layer_order $layer] > [lsearch $layer_order $max_routing_layer]} {
                set bad 1
            }
            if {$side in {E W} && [info exists side_band]} {
                lassign $side_band low high
                set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
                if {$y < $low || $y > $high} { set bad 1 }
            }
            if {$bad} {
                if {$misplaced < 5} { puts "  $name on side $side, layer $layer, wanted side $wanted on $min_routing_layer to $max_routing_layer" }
                incr misplaced
            }
        }
    }
}
verdict [expr {$misplaced == 0 && $unmatched == 0}] pins "$misplaced pins off their side, layers or band, $unmatched without a target"

# PINS BETWEEN REVISIONS
# Given the other revision's layout, every south, east and west pin must keep its shape, layer and place.
proc def_pins {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text]
    set pins {}
    foreach entry [regexp -all -inline -- {\n\s*- [^\n]*(?:\n\s*\+[^\n]*)*} [string range $text $start $end]] {
        if {[regexp {^\s*- (\S+)} $entry -> name]} {
            set shape [regexp -all -inline {(?:LAYER \S+ \( [-\d]+ [-\d]+ \) \( [-\d]+ [-\d]+ \)|(?:PLACED|FIXED) \( [-\d]+ [-\d]+ \) \S+)} $entry]
            dict set pins $name $shape
        }
    }
    return $pins
}
if {$reference ne ""} {
    set here [def_pins $::env(CHECK_DEF)]
    set there [def_pins $reference]
    set moved 0
    set compared 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set wanted ""
        foreach {pattern side} $pin_sides {
            if {[string match $pattern $name]} { set wanted $side; break }
        }
        if {$wanted ni {S E W}} continue
        incr compared
        if {![dict exists $here $name] || ![dict exists $there $name] || [dict get $here $name] ne [dict get $there $name]} {
            if {$moved < 5} { puts "  $name differs from $reference" }
            incr moved
        }
    }
    verdict [expr {$moved == 0 && $compared > 0}] pins:revisions "$moved of $compared south, east and west pins differ from the other revision"
}

# ROUTING LAYERS
# Signal wires come from the DEF text, as {layer x_min x_max} of each segment, patch and via landing.
proc def_wires {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    set wires {}
    foreach {match layer rest} [regexp -all -inline -line {(?:ROUTED|NEW) (M\d+) (.*)$} [string range $text $start $end]] {
        set xs {}
        set x ""
        foreach {point px py} [regexp -all -inline {\( ([-\d]+|\*) ([-\d]+|\*)(?: [-\d]+)? \)} [lindex [split $rest R] 0]] {
            if {$px ne "*"} { set x $px }
            lappend xs $x
        }
        if {![llength $xs]} continue
        if {[regexp {RECT \( ([-\d]+) [-\d]+ ([-\d]+) [-\d]+ \)} $rest -> left right]} {
            lappend wires [list $layer [expr {[lindex $xs 0] + $left}] [expr {[lindex $xs 0] + $right}]]
        } elseif {[llength $xs] > 1} {
            lappend wires [list $layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
        } elseif {[regexp {\)\s+(\S+)\s*$} $rest -> via]} {
            lappend wires [list $layer [lindex $xs 0] [lindex $xs 0]]
            if {[regexp -nocase {^via(\d)(\d)} $via -> bottom top] && "M$bottom" eq $layer} {
                lappend wires [list M$top [lindex $xs 0] [lindex $xs 0]]
            }
        }
    }
    return $wires
}
set signal_wires [def_wires $::env(CHECK_DEF)]
set high_wires 0
foreach wire $signal_wires {
    if {[lsearch $layer_order [lindex $wire 0]] > [lsearch $layer_order $max_routing_layer]} { incr high_wires }
}
verdict [expr {$high_wires == 0}] routing:layers "$high_wires of [llength $signal_wires] signal wire shapes above $max_routing_layer"

# RESERVED TRACKS
# Every reserved group must be an obstruction, and no supply or signal wire may cross it.
if {[info exists reserved_layer]} {
    set layer [$tech findLayer $reserved_layer]
    set pitch [$layer getPitch]
    set group [ord::microns_to_dbu $die_width_step]
    set reserved [expr {$reserved_tracks * $pitch}]
    set groups [expr {int(round([$die dx] / double($group)))}]
    set uncovered 0
    for {set index 0} {$index < $groups} {incr index} {
        set x0 [expr {[$die xMin] + $index * $group}]
        set found 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [$box xMin] <= $x0 && [$box xMax] >= $x0 + $reserved - $pitch / 2
                    && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
                set found 1
            }
        }
        if {!$found} { incr uncovered }
    }
    verdict [expr {$uncovered == 0}] reserved:obstructions "$uncovered of $groups reserved $reserved_layer groups without an obstruction"

    set spans [lmap wire $signal_wires {
        if {[lindex $wire 0] ne $reserved_layer} continue
        list "a signal wire" {*}[lrange $wire 1 2]
    }]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend spans [list [$net getName] [$box xMin] [$box xMax]] }
            }
        }
    }
    set crossings 0
    foreach span $spans {
        lassign $span owner x0 x1
        set start [expr {$x0 - ($x0 - [$die xMin]) % $group}]
        if {$x0 < $start + $reserved || $x1 > $start + $group} {
            if {$crossings < 5} { puts "  $owner on $reserved_layer at [um $x0] to [um $x1] um" }
            incr crossings
        }
    }
    verdict [expr {$crossings == 0}] reserved:wires "$crossings of [llength $spans] $reserved_layer wire shapes on reserved tracks"
}

# SCAN CHAINS
# A chain runs from scan_in[i] through scan flops (SI to the output), buffers, inverters and the slices' own
# chains to scan_out[i]. A flop output also feeds the function, so each step searches every net that buffers
# and inverters reach and expects exactly one next element among them.
proc chain_step {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list end [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {![string match scan_in* $pin]} continue
                set out [$inst findITerm [string map {scan_in scan_out} $pin]]
                lappend found [list block [expr {$out eq "NULL" ? "" : [$out getNet]}]]
            } elseif {$pin eq "SI"} {
                set output [$inst findITerm QN]
                if {$output eq "NULL"} { set output [$inst findITerm Q] }
                lappend found [list flop [expr {$output eq "NULL" ? "" : [$output getNet]}]]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    if {[llength $found] != 1} {
        return [list open ""]
    }
    return [lindex $found 0]
}

if {!$scan_stitched} {
    puts "NOTE scan: chains are not checked, the flow does not stitch them yet"
} else {
    set broken 0
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set end ""
        while {$net ne "NULL" && $net ne ""} {
            lassign [chain_step $net] kind next
            if {$kind eq "end"} { set end $next; break }
            if {$kind eq "open" || $length > 200000} break
            incr length
            set net $next
        }
        if {$end ne "scan_out\[$chain\]"} {
            puts "  chain $chain ends at [expr {$end eq "" ? "an open net or a branch" : $end}] after $length elements"
            incr broken
        }
        lappend lengths $length
    }
    verdict [expr {$broken == 0}] scan "$broken of $scan_chains chains broken, lengths $lengths"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
