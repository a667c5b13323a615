source $::env(PROJECT_DIR)/flow/scripts/spare_cells.tcl

set block [ord::get_db_block]
set plan [read_spare_plan $::env(PROJECT_DIR)/flow/heather_tdi/spare_plan.tsv]
set halo 1.0
set centres {}

proc groups_of {plan region} {
    lmap entry $plan { if {[lindex $entry 2] ne $region} continue; lindex $entry 0 }
}

proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The given share of the instances that lie nearest to a point
proc nearest {insts point share} {
    lassign $point x y
    set sorted [lsort -real -index 1 [lmap inst $insts {
        lassign [spare_centroid [list $inst]] inst_x inst_y
        list $inst [expr {hypot($inst_x - $x, $inst_y - $y)}]
    }]]
    set count [expr {max(1, round($share * [llength $sorted]))}]
    lmap entry [lrange $sorted 0 [expr {$count - 1}]] { lindex $entry 0 }
}

# DECODER CHANNELS
foreach group [groups_of $plan decoder] {
    if {![regexp {(\d+)$} $group -> index]} {
        error "decoder group $group has no slice index"
    }
    dict set centres $group [spare_centroid [spare_registers [list "g_channel?$index?.u_decoder.*"]]]
}

# LINE TIMING
# Beside the registers that take line_strobe at the west end
set line_timing [nearest [spare_registers {u_line_timing.*}] [port_centre line_strobe] 0.25]
foreach group [groups_of $plan line_timing] centre [spare_spread $line_timing [llength [groups_of $plan line_timing]]] {
    dict set centres $group $centre
}

# GATHER AND LINK FIFO
# One group beside the gather's registers next to the pixel stream, and one on clk_link beside the link
# FIFO's read side.
set pixel_port [port_centre [lindex [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match pix_* [$bterm getName]]} continue
    $bterm getName
}]] 0]]
foreach group [groups_of $plan gather] {
    dict set centres $group [spare_centroid [nearest [spare_registers {u_gather.*}] $pixel_port 0.25]]
}
set link_net [[$block findBTerm clk_link] getNet]
set link_registers [lmap inst [spare_registers {u_link_fifo.*}] {
    if {[[$inst findITerm CLK] getNet] ne $link_net} continue
    set inst
}]
foreach group [groups_of $plan link_fifo] {
    dict set centres $group [spare_centroid $link_registers]
}

# CALIBRATION RAM PIN EDGES
# One group a RAM, just outside its halo, level with the middle of its pins
set rams [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    $inst getName
}]]
foreach group [groups_of $plan ram_edge] name $rams {
    set ram [$block findInst $name]
    set pins {}
    foreach iterm [$ram getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend pins [$iterm getBBox]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach box $pins {
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set pin_x [spare_um [expr {round($sum_x / [llength $pins])}]]
    set pin_y [spare_um [expr {round($sum_y / [llength $pins])}]]
    set box [$ram getBBox]
    set ram_x0 [spare_um [$box xMin]]
    set ram_x1 [spare_um [$box xMax]]
    if {$pin_x - $ram_x0 < $ram_x1 - $pin_x} {
        set x [expr {$ram_x0 - $halo - 3.0}]
    } else {
        set x [expr {$ram_x1 + $halo + 3.0}]
    }
    dict set centres $group [list $x $pin_y]
}

add_spare_groups $plan $centres $halo 0 $::env(RESULTS_DIR)/spare_points.tsv
