# PORT DELAYS
# The port delays follow a register near the mean arrival, which is found only once the wires are known,
# so the constraints are read again on the placement's wires before the global routes and their repair.
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
estimate_parasitics -placement
source $::env(TOP_CONSTRAINTS)

# SLICE CLOCK OFFSETS
# This stage repairs hold on the global routes. Ahead of the repair the slices' registers are read against
# the top's on the placement's wires, as the clock tree stage aligned them, and on global routes of the
# whole design, clock included, which is what the repair sees.
source $::env(PROJECT_DIR)/flow/heather_tdi/slice_offsets.tcl

proc slice_offsets {} {
    set offsets {}
    foreach scene {slow fast} corner {SS FF} {
        foreach slice [lsort [lmap cell [get_cells -filter "ref_name == tdi_slice" *] { get_full_name $cell }]] {
            dict set offsets $scene $slice [slice_offset $slice $::env(SLICE_VIEWS)/tdi_slice_$corner.lib \
                $::env(SLICE_CLOCK_$corner) $scene]
        }
    }
    return $offsets
}

set placed [slice_offsets]
global_route -congestion_iterations 50
estimate_parasitics -global_routing
source $::env(TOP_CONSTRAINTS)
set routed [slice_offsets]
foreach scene {slow fast} {
    set moves {}
    dict for {slice offset} [dict get $routed $scene] {
        lappend moves [expr {$offset - [dict get $placed $scene $slice]}]
        puts [format "slice clock %s %s: registers %+.1f ps from the top's on global routes, %+.1f ps on the placement" \
            $scene $slice $offset [dict get $placed $scene $slice]]
    }
    set values [dict values [dict get $routed $scene]]
    puts [format "slice clock %s: spread %.1f ps on global routes, moves %s ps from the placement" $scene \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
        [join [lmap move $moves { format %+.1f $move }] { }]]
}
estimate_parasitics -placement
source $::env(TOP_CONSTRAINTS)

# SETUP MARGIN
# Global routes read the calibration address paths up to 8 ps faster than extraction does after detailed
# routing, and the hold repair of this stage spends setup slack down to the margin.
set ::env(SETUP_SLACK_MARGIN) 8
