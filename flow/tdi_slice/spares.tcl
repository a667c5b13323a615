source $::env(PROJECT_DIR)/flow/scripts/spare_cells.tcl

set block [ord::get_db_block]
set plan [read_spare_plan $::env(PROJECT_DIR)/flow/tdi_slice/spare_plan.tsv]
set halo 2.0
set edge_band 0.6
set centres {}

proc groups_of {plan region} {
    lmap entry $plan { if {[lindex $entry 2] ne $region} continue; lindex $entry 0 }
}

# MACRO COLUMNS
set columns {}
set macro_y0 1e9
set macro_y1 -1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
    set macro_y0 [expr {min($macro_y0, [spare_um [$box yMin]])}]
    set macro_y1 [expr {max($macro_y1, [spare_um [$box yMax]])}]
}

# NORTH BAND, BESIDE THE PIXEL PATH
# A pixel-path change lands where the merge hands its linear value to the compander's select and distance
# stages, so eight groups stand in a 4 x 2 grid around those registers.
set pixel_path [spare_centroid [spare_registers {u_merge.linear* u_compander.select_* u_compander.distance*}]]
lassign $pixel_path path_x path_y
set index 0
foreach group [groups_of $plan north_cluster] {
    set dx [lindex {-15 -5 5 15} [expr {$index % 4}]]
    set dy [lindex {-4 4} [expr {$index / 4}]]
    dict set centres $group [list [expr {$path_x + $dx}] [expr {$path_y + $dy}]]
    incr index
}

# NORTH BAND, CALIBRATION RESPONSE AND HEADERS
set die_height [spare_um [[$block getDieArea] dy]]
set north [lmap inst [spare_registers {u_merge.cal_word* u_merge.collect_gain* u_merge.collect_dark*
        u_line_control.cal_req_* u_line_control.hdr_* u_knee_config.write_*}] {
    if {[spare_um [[$inst getBBox] yMin]] < $die_height / 2} continue
    set inst
}]
set groups [groups_of $plan north_spread]
foreach group $groups centre [spare_spread $north [llength $groups]] {
    dict set centres $group $centre
}

# SOUTH BAND
# Spread over the input and steering registers from west to east, in the band below the macro columns.
set core [$block getCoreArea]
set south_y [expr {([spare_um [$core yMin]] + $macro_y0 - $halo) / 2}]
set groups [groups_of $plan south]
foreach group $groups centre [spare_spread [spare_registers {beat_* u_steering.*}] [llength $groups]] {
    dict set centres $group [list [lindex $centre 0] $south_y]
}

# LOGIC CHANNELS
# Three groups in each channel between facing macro columns, at a quarter, a half and three quarters of
# the columns' height.
set channel_x {}
set edges [lsort -integer [dict keys $columns]]
for {set index 1} {$index < [llength $edges]} {incr index} {
    set left [dict get $columns [lindex $edges [expr {$index - 1}]]]
    set right [lindex $edges $index]
    if {[spare_um [expr {$right - $left}]] > 10.0} {
        lappend channel_x [spare_um [expr {($left + $right) / 2}]]
    }
}
set groups [groups_of $plan channel]
if {[llength $groups] != 3 * [llength $channel_x]} {
    error "[llength $groups] channel groups planned for [llength $channel_x] channels"
}
set index 0
foreach group $groups {
    set x [lindex $channel_x [expr {$index / 3}]]
    set share [lindex {0.25 0.5 0.75} [expr {$index % 3}]]
    dict set centres $group [list $x [expr {$macro_y0 + $share * ($macro_y1 - $macro_y0)}]]
    incr index
}

add_spare_groups $plan $centres $halo $edge_band $::env(RESULTS_DIR)/spare_points.tsv
