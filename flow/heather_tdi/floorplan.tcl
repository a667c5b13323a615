set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc dbu {microns} { ord::microns_to_dbu $microns }
proc um {dbu} { ord::dbu_to_microns $dbu }

# Macro origins sit on a common multiple of the M5 and M7 pitches, so the slices' pins land on the top's tracks.
proc snap_down {value {grid 0.192}} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value {grid 0.192}} { expr {ceil($value / $grid - 1e-6) * $grid} }

set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set group_width 12.288
set group_count [expr {($die_x1 - $die_x0) / $group_width}]
if {abs($group_count - round($group_count)) > 1e-6} {
    error "die width [expr {$die_x1 - $die_x0}] um is not a multiple of the $group_width um M7 group"
}

# SLICE ROW
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tdi_slice"} {
        lappend slices [list [$inst getName] $inst]
    }
}
set slices [lmap entry [lsort -dictionary -index 0 $slices] { lindex $entry 1 }]
if {[llength $slices] != 4} {
    error "expected four tdi_slice instances, found [llength $slices]"
}

set slice_master [[lindex $slices 0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set channel_limit $::env(CHANNEL_LIMIT)

set spare_width [expr {$core_x1 - $core_x0 - 4 * $slice_width}]
if {$spare_width < 0} {
    error "four slices of $slice_width um do not fit the core"
}
set slice_pitch [snap_down [expr {$slice_width + min($channel_limit, $spare_width / 3.0)}]]
set row_width [expr {3 * $slice_pitch + $slice_width}]
set slice_x0 [snap_down [expr {$core_x0 + ($core_x1 - $core_x0 - $row_width) / 2.0}]]
set slice_y0 [snap_up [expr {$core_y0 + $::env(BUFFER_STRIP_HEIGHT)}]]
set slice_y1 [expr {$slice_y0 + $slice_height}]

set index 0
foreach slice $slices {
    place_macro -macro_name [$slice getName] -location [list [expr {$slice_x0 + $index * $slice_pitch}] $slice_y0] -orientation R0
    incr index
}

# TOP BAND
# The band's floor stays where release 1.1 put it, so that the band and the pins of both revisions are
# unchanged while the slice grows north into the channel.
set band_y0 $::env(TOP_BAND_FLOOR)
set channel [expr {$band_y0 - $slice_y1}]
if {$channel <= 0 || $channel > $channel_limit} {
    error "the channel above the slices is [format %.3f $channel] um, outside 0 to $channel_limit um"
}
set rams [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    $inst getName
}]]
if {[llength $rams] != 4} {
    error "expected four fakeram_256x64 instances, found [llength $rams]"
}
set ram_master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]
set ram_y0 [snap_down [expr {$core_y1 - $ram_height}]]
if {$ram_y0 < $band_y0} {
    error "top band from $band_y0 to $core_y1 um is lower than the $ram_height um calibration RAM"
}

# Each RAM belongs to the slice that its read data reaches through the calibration registers.
proc reached_slice {inst depth} {
    set seen [dict create [$inst getName] 1]
    set front [list $inst]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {[$iterm getIoType] ne "OUTPUT"} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach sink [$net getITerms] {
                    set load [$sink getInst]
                    if {[dict exists $seen [$load getName]]} continue
                    dict set seen [$load getName] 1
                    if {[[$load getMaster] getName] eq "tdi_slice"} { return $load }
                    lappend next $load
                }
            }
        }
        set front $next
    }
    return ""
}

proc pin_centre_x {inst pattern} {
    set sum 0.0
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {![string match $pattern [$mterm getName]]} continue
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "[[$inst getMaster] getName] has no pin matching $pattern"
    }
    expr {[um [lindex [$inst getLocation] 0]] + [um [expr {round($sum / $count)}]]}
}

# The RAM's pins run down its west edge. R0 faces them west and MY faces them east, so the pin edge looks at the
# slice's calibration pins and the queue and read registers sit in the gap between.
set ram_gap $::env(CAL_RAM_GAP)
set ram_spans {}
foreach name $rams {
    set ram [$block findInst $name]
    set slice [reached_slice $ram 6]
    if {$slice eq ""} {
        error "$name reaches no tdi_slice within six cells"
    }
    set slice_left [um [lindex [$slice getLocation] 0]]
    set cal_x [pin_centre_x $slice cal_*]
    if {$cal_x - $slice_left < $slice_width / 2.0} {
        set ram_x [snap_up [expr {$cal_x + $ram_gap}]]
        set orient R0
    } else {
        set ram_x [snap_down [expr {$cal_x - $ram_gap - $ram_width}]]
        set orient MY
    }
    place_macro -macro_name $name -location [list $ram_x $ram_y0] -orientation $orient
    lappend ram_spans [list $ram_x [expr {$ram_x + $ram_width}]]
    puts "floorplan: $name at $ram_x $ram_y0 $orient above [$slice getName]"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ROUTING CHANNELS
# Rows narrower than 14 um get no taps, so the channels between and above the slices carry wires only.
set blockages {}
for {set index 0} {$index < 3} {incr index} {
    set left [expr {$slice_x0 + $index * $slice_pitch + $slice_width}]
    lappend blockages [list $left $slice_y0 [expr {$slice_x0 + ($index + 1) * $slice_pitch}] $slice_y1]
}
set slice_x1 [expr {$slice_x0 + $row_width}]
set channel_x0 $slice_x0
set channel_x1 $slice_x1
if {$slice_x0 - $core_x0 > 0 && $slice_x0 - $core_x0 < 14} {
    lappend blockages [list $core_x0 $slice_y0 $slice_x0 $slice_y1]
    set channel_x0 $core_x0
}
if {$core_x1 - $slice_x1 > 0 && $core_x1 - $slice_x1 < 14} {
    lappend blockages [list $slice_x1 $slice_y0 $core_x1 $slice_y1]
    set channel_x1 $core_x1
}
lappend blockages [list $channel_x0 $slice_y1 $channel_x1 $band_y0]
foreach box $blockages {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# The tap step cuts rows at macros only, so rows under the channels are cut here to keep taps out of them.
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set site_width [$site getWidth]
    set segments [list [list [$box xMin] [$box xMax]]]
    foreach blocked $blockages {
        lassign [lmap value $blocked { dbu $value }] x0 y0 x1 y1
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        set kept {}
        foreach segment $segments {
            lassign $segment left right
            if {$left < $x0} { lappend kept [list $left [expr {min($right, $x0)}]] }
            if {$right > $x1} { lappend kept [list [expr {max($left, $x1)}] $right] }
        }
        set segments $kept
    }
    if {[llength $segments] == 1 && [lindex $segments 0] eq [list [$box xMin] [$box xMax]]} continue

    set name [$row getName]
    set orient [$row getOrient]
    set origin_y [lindex [$row getOrigin] 1]
    set row_start [lindex [$row getOrigin] 0]
    odb::dbRow_destroy $row
    set part 0
    foreach segment $segments {
        lassign $segment left right
        set first [expr {($left - $row_start + $site_width - 1) / $site_width}]
        set sites [expr {($right - $row_start) / $site_width - $first}]
        if {$sites < 1} continue
        odb::dbRow_create $block ${name}_$part $site [expr {$row_start + $first * $site_width}] $origin_y \
            $orient HORIZONTAL $sites $site_width
        incr part
    }
}

# RESERVED M7 TRACKS
# First 64 of every 192 tracks, counted from the west edge
set m7 [$tech findLayer M7]
set m7_pitch [um [$m7 getPitch]]
set reserved_width [expr {64 * $m7_pitch}]
for {set group 0} {$group < round($group_count)} {incr group} {
    set x0 [expr {$die_x0 + $group * $group_width}]
    odb::dbObstruction_create $block $m7 [dbu $x0] [dbu $die_y0] [dbu [expr {$x0 + $reserved_width}]] [dbu $die_y1]
}

# PINS
proc snap_track {value layer} {
    set tracks [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$tracks getGridPatternX 0] origin count step
    } else {
        lassign [$tracks getGridPatternY 0] origin count step
    }
    set origin [um $origin]
    set step [um $step]
    expr {$origin + round(($value - $origin) / $step) * $step}
}

proc place_edge_pin {name layer x y} {
    set width [um [$layer getWidth]]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -pin_size [list $width [expr {8 * $width}]] -force_to_die_boundary
}

proc place_side_pin {name layer x y} {
    set width [um [$layer getWidth]]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -pin_size [list [expr {8 * $width}] $width] -force_to_die_boundary
}

set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]

# South pins under their slice's sample pins
set slice_by_index {}
foreach slice $slices {
    if {![regexp {(\d+)$} [$slice getName] -> index]} {
        error "slice [$slice getName] has no index"
    }
    dict set slice_by_index $index $slice
}
set south_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^samp(\d+)_(.*)$} $name -> index rest]} continue
    set slice [dict get $slice_by_index $index]
    set mterm [[$slice getMaster] findMTerm "samp_$rest"]
    if {$mterm eq "NULL"} {
        error "tdi_slice has no pin samp_$rest for $name"
    }
    set box [$mterm getBBox]
    set x [expr {[um [lindex [$slice getLocation] 0]] + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_edge_pin $name $m5 [snap_track $x $m5] $die_y0
    incr south_count
}
puts "floorplan: $south_count south pins"

# West and east pins in the band both revisions share
lassign $::env(SIDE_PIN_BAND) band_low band_high
set side_pitch [expr {4 * [um [$m4 getPitch]]}]
proc side_column {names x layer low high pitch} {
    set span [expr {([llength $names] - 1) * $pitch}]
    if {$span > $high - $low} {
        error "[llength $names] pins do not fit the side band from $low to $high um"
    }
    set y [snap_track [expr {($low + $high - $span) / 2.0}] $layer]
    foreach name $names {
        place_side_pin $name $layer $x $y
        set y [expr {$y + $pitch}]
    }
}

# Clock and reset mid-column
set pixel_pins [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match pix_* [$bterm getName]]} continue
    $bterm getName
}]]
set east_pins [linsert $pixel_pins [expr {[llength $pixel_pins] / 2}] clk_link rst_link_n]
set west_pins {line_strobe clk_core rst_core_n}
side_column $west_pins $die_x0 $m4 $band_low $band_high $side_pitch
side_column $east_pins $die_x1 $m4 $band_low $band_high $side_pitch

# North pins keep clear of the RAMs, whose obstruction stops a via under the pin.
proc north_group {names centre layer top spans} {
    set block [ord::get_db_block]
    set names [lmap name $names { if {[$block findBTerm $name] eq "NULL"} continue; set name }]
    set pitch [expr {8 * [um [$layer getPitch]]}]
    set x [expr {$centre - [llength $names] * $pitch / 2.0}]
    foreach name $names {
        foreach span $spans {
            lassign $span left right
            if {$x > $left - 2.0 && $x < $right + 2.0} {
                set x [expr {$right + 2.0}]
            }
        }
        place_edge_pin $name $layer [snap_track $x $layer] $top
        set x [expr {$x + $pitch}]
    }
}

foreach index [lsort -integer [dict keys $slice_by_index]] {
    set slice [dict get $slice_by_index $index]
    set names {}
    for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    north_group $names [pin_centre_x $slice scan_*] $m5 $die_y1 $ram_spans
}
set middle [expr {($die_x0 + $die_x1) / 2.0}]
set status [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match status_* [$bterm getName]]} continue
    $bterm getName
}]]
north_group {scan_en scan_mode scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18]} $middle $m5 $die_y1 $ram_spans
north_group $status [expr {$middle + 40}] $m5 $die_y1 $ram_spans
north_group {scan_in[19] scan_out[19]} [expr {$die_x1 - 20}] $m5 $die_y1 $ram_spans

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [llength [$bterm getBPins]]} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}
