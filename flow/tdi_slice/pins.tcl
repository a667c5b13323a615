set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    }
    return $names
}

# Spread the pins evenly from x_start to x_end on the M5 tracks of one edge.
proc place_pin_row {names x_start x_end y} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($x_end - $x_start) / ($count - 1) : 0.0}]
    if {$count > 1 && $step < 0.096} {
        error "[llength $names] pins do not fit between $x_start and $x_end um"
    }
    set index 0
    foreach name $names {
        set x [expr {$x_start + $index * $step}]
        set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.384} -force_to_die_boundary
        incr index
    }
}

set margin 4.0
set middle [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]

# SOUTH EDGE: SAMPLE BUS
# The sensor interface abuts this edge, and both revisions keep these positions.
set data [port_names samp_data*]
set half [expr {[llength $data] / 2}]
set south [concat \
    [lrange $data 0 [expr {$half - 1}]] \
    [port_names {samp_valid samp_hdr samp_block samp_column*}] \
    [lrange $data $half end]]
place_pin_row $south $margin [expr {$die_width - $margin}] 0.0

# NORTH EDGE: TOP BAND
# Scan and status sit at the west end, the decoder channel's ports west of the clock, and line timing,
# calibration and pixels east of it. Revision B keeps every x position on its lower edge.
set north_west [port_names {scan_in* scan_out* scan_en scan_mode status_* hdr_valid hdr_packet* cfg_valid cfg_opcode* cfg_payload*}]
set north_east [port_names {rst_core_n line_start line_index* cal_req_valid cal_req_address* cal_rsp_data* pix_valid pix_sol pix_data*}]
place_pin_row $north_west $margin [expr {$middle - 2.0}] $die_height
place_pin -pin_name clk_core -layer M5 -location [list $middle $die_height] -pin_size {0.024 0.384} -force_to_die_boundary
place_pin_row $north_east [expr {$middle + 2.0}] [expr {$die_width - $margin}] $die_height

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "port [$bterm getName] has no place on the slice edge"
    }
}
