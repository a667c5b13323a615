# SPARE CELL GROUPS
# A group is a tie-low cell and twelve RVT cells in two abutted rows. Every input is tied low and every
# output is left open. The gates are set don't-touch; the flops join the functional clock's root net here,
# ahead of the tree, so that the tree builder balances them as sinks of an ungated leaf. Each group takes
# legal sites clear of macros, blockages, the edge bands and the other groups, and is held there (FIRM), so
# that legalization moves the cells around it. Left free, the legalizer moved spare cells of the north
# groups into the core's last row, inside the band that the abstract copies.
set ::spare_rows {
    {dff0 SDFHx1 nand0 NAND2x1 nor0 NOR2x1 aoi AOI22x1 and AND2x2 inv INVx2 tie TIELOx1}
    {dff1 SDFHx1 nand1 NAND2x1 nor1 NOR2x1 oai OAI22x1 xor XOR2x1 buf BUFx4}
}

proc spare_um {dbu} { ord::dbu_to_microns $dbu }
proc spare_dbu {um} { ord::microns_to_dbu $um }

# Groups and their clocks from the committed plan: a list of {group clock region}
proc read_spare_plan {path} {
    set plan {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 3} {
            error "spare plan $path: cannot read '$line'"
        }
        lappend plan $line
    }
    close $file
    return $plan
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "no master ${name}_ASAP7_75t_R for the spare cells"
    }
    return $master
}

proc spare_row_width {cells} {
    set width 0
    foreach {cell master} $cells {
        incr width [[spare_master $master] getWidth]
    }
    return $width
}

# OBSTACLES
# Places that a group may not take: macros with their halo, placement blockages and the edge bands.
proc spare_obstacles {halo edge_band} {
    set block [ord::get_db_block]
    set boxes {}
    set margin [spare_dbu $halo]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            # Taps and end caps
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # Two rows more than the band, so that legalization, which can move a cell by a row, keeps it out.
    if {$edge_band > 0} {
        set die [$block getDieArea]
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set band [expr {[spare_dbu $edge_band] + 2 * $row_height}]
        lappend boxes [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}]]
        lappend boxes [list [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]]
    }
    return $boxes
}

proc spare_row_spans {} {
    set spans {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $spans
}

# The orientation of the row that holds x0 to x1 at y, or "" if none does
proc spare_row_at {spans x0 x1 y} {
    if {![dict exists $spans $y]} {
        return ""
    }
    foreach span [dict get $spans $y] {
        lassign $span left right orient
        if {$x0 >= $left && $x1 <= $right} {
            return $orient
        }
    }
    return ""
}

proc spare_box_free {x0 y0 x1 y1 obstacles} {
    foreach box $obstacles {
        lassign $box left bottom right top
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
            return 0
        }
    }
    return 1
}

# The legal origin nearest to the designed centre where both rows of a group fit on rows, clear of every
# obstacle, searched on growing squares around the point.
proc spare_group_origin {x y obstacles spans} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set row_y0 [lindex [$row getOrigin] 1]
    set row_x0 [lindex [$row getOrigin] 0]
    set width [expr {max([spare_row_width [lindex $::spare_rows 0]], [spare_row_width [lindex $::spare_rows 1]])}]
    set x_start [expr {[spare_dbu $x] - $width / 2}]
    set y_start [expr {[spare_dbu $y] - $height}]
    set step_x [expr {$site * 10}]
    for {set ring 0} {$ring <= 60} {incr ring} {
        set best ""
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} continue
                set x0 [expr {$row_x0 + round(double($x_start + $dx * $step_x - $row_x0) / $site) * $site}]
                set y0 [expr {$row_y0 + round(double($y_start + $dy * $height - $row_y0) / $height) * $height}]
                set x1 [expr {$x0 + $width}]
                set y1 [expr {$y0 + 2 * $height}]
                if {[spare_row_at $spans $x0 $x1 $y0] eq "" || [spare_row_at $spans $x0 $x1 [expr {$y0 + $height}]] eq ""} continue
                if {![spare_box_free $x0 $y0 $x1 $y1 $obstacles]} continue
                set cost [expr {hypot($x0 + $width / 2 - [spare_dbu $x], $y0 + $height - [spare_dbu $y])}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x0 $y0]
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    error "no free place for a spare group near $x $y um"
}

proc spare_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Builds one group at its designed centre (um) and writes each cell's designed origin to the points file
proc add_spare_group {group clock x y spans points} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $clock] getNet]
    if {$clock_net eq "NULL"} {
        error "spare group $group: the clock port $clock has no net"
    }
    lassign [spare_group_origin $x $y $::spare_obstacles $spans] x0 y0
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set width [expr {max([spare_row_width [lindex $::spare_rows 0]], [spare_row_width [lindex $::spare_rows 1]])}]
    lappend ::spare_obstacles [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + 2 * $height}]]
    set tie_net [spare_net spare_${group}_low]
    set cells {}
    set level 0
    foreach cells_of_row $::spare_rows {
        set row_y [expr {$y0 + $level * $height}]
        set cell_x $x0
        set orient [spare_row_at $spans $x0 [expr {$x0 + [spare_row_width $cells_of_row]}] $row_y]
        foreach {cell master_name} $cells_of_row {
            set master [spare_master $master_name]
            set name spare_${group}_${cell}
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            puts $points [format "%s\t%s\t%.3f\t%.3f" $name [$master getName] [spare_um $cell_x] [spare_um $row_y]]
            lappend cells $inst
            incr cell_x [$master getWidth]
        }
        incr level
    }

    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {[[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_R"} {
                    $iterm connect $tie_net
                }
                continue
            }
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net
            }
        }
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    return [llength $cells]
}

# Places every group of the plan at the centre that the level's rule gives it (a dict: group -> {x y})
proc add_spare_groups {plan centres halo edge_band points_path} {
    set ::spare_obstacles [spare_obstacles $halo $edge_band]
    set spans [spare_row_spans]
    set points [open $points_path w]
    puts $points "# Generated by flow/scripts/spare_cells.tcl at placement; designed origin of each spare cell"
    puts $points "# instance\tmaster\tx_um\ty_um"
    set count 0
    foreach entry $plan {
        lassign $entry group clock region
        if {![dict exists $centres $group]} {
            error "spare group $group ($region) has no designed point"
        }
        lassign [dict get $centres $group] x y
        incr count [add_spare_group $group $clock $x $y $spans $points]
        puts [format "spares: %-6s %-14s %-8s at %7.2f %7.2f um" $group $region $clock $x $y]
    }
    close $points
    global_connect
    puts "spares: [llength $plan] groups, $count cells"
}

# Centroid (um) of the given instances
proc spare_centroid {insts} {
    if {[llength $insts] == 0} {
        error "spare point: no instance to place the group by"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [spare_um [expr {round($sum_x / [llength $insts])}]] [spare_um [expr {round($sum_y / [llength $insts])}]]
}

# Registers whose names, read without escapes, match any of the patterns
proc spare_registers {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master] && ![string match DFF* $master]} continue
        if {[string match spare_* [$inst getName]]} continue
        set name [string map [list \\ ""] [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Splits instances into equal counts from west to east and gives each part's centroid
proc spare_spread {insts parts} {
    set sorted [lsort -real -index 1 [lmap inst $insts {
        set box [$inst getBBox]
        list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }]]
    set count [llength $sorted]
    set centres {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        lappend centres [spare_centroid [lmap entry [lrange $sorted $first $last] {lindex $entry 0}]]
    }
    return $centres
}
