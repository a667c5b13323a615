source [file dirname [info script]]/corner_libs.tcl
read_corner_libraries $::env(REPORT_CORNER)
foreach lib [split [string trim $::env(EXTRA_LIBS)]] {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)

# The functional mode as sign-off reads it, with the scan controls held low.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}
# The port delays follow a register near the mean arrival, which is found only once the wires are known.
read_sdc $::env(SDC_FILE)

set report [open $::env(REPORT_FILE) w]
set block [ord::get_db_block]

# CONSTRAINTS
# check_setup prints its findings; the log is read together with this report.
check_setup -verbose

# SLACK
puts $report "setup_wns_ps [format %.1f [expr {1e12 * min(0.0, [sta::worst_slack_cmd max])}]]"
puts $report "hold_wns_ps [format %.1f [expr {1e12 * min(0.0, [sta::worst_slack_cmd min])}]]"

# PLACEMENT
puts $report "placement_errors [expr {[catch {check_placement -verbose}] ? 1 : 0}]"

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "macro outside the die or unplaced: [$inst getName]"
        incr illegal
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
                && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            puts "macros overlap: [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
            incr illegal
        }
    }
}
puts $report "illegal_macros $illegal"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            if {$unconnected < 20} {
                puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr unconnected
        }
    }
}
puts $report "unconnected_supply_pins $unconnected"

# ROUTING
if {$::env(ROUTED)} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            if {$unrouted < 20} {
                puts "unrouted net: [$net getName]"
            }
            incr unrouted
        }
    }
    puts $report "unrouted_nets $unrouted"
}
close $report
