proc fail {text} {
    puts "FLAT_TIMING FAIL $text"
    exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "setup: $name is not set"
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "$mode $corner"
set top_spef [string map [list \{corner\} $corner] $::env(FLAT_TOP_SPEF)]
set slice_spef [string map [list \{corner\} $corner] $::env(FLAT_SLICE_SPEF)]

# Without parasitics the run is a trial of the script, and its figures are estimates.
set parasitics [expr {$top_spef ne "none" || $slice_spef ne "none"}]
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) {*}$::env(FLAT_SDC)]
if {$parasitics} {
    lappend inputs $top_spef $slice_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "$label: $file is missing"
    }
}

# LIBRARIES
source [file join [file dirname [info script]] .. flow scripts corner_libs.tcl]
read_corner_libraries $corner
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# HIERARCHY
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design heather_tdi} message]} {
    fail "$label: the hierarchy does not link: $message"
}
set slices [get_cells -quiet u_slice*]
if {[llength $slices] != 4} {
    fail "$label: expected four slice instances, found [llength $slices]"
}

# PARASITICS
# A slice SPEF read under the wrong path leaves a quarter of the nets unannotated and their timing
# optimistic. A few drivers always lack parasitics, where a pin abuts its load and the router drew
# no wire (full adders' CON), so up to 1% of the nets may stay unannotated.
if {$parasitics} {
    read_spef $top_spef
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        read_spef -path $slice $slice_spef
    }
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "$label: no parasitic annotation report"
    }
    set nets [llength [get_nets -hierarchical *]]
    set annotation_note "$unannotated of $nets drivers without parasitics, $partial partly annotated"
    puts $annotation_note
    if {$unannotated + $partial > 0.01 * $nets} {
        with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
        puts [join [lrange [split $listing \n] 0 40] \n]
        fail "$label: $annotation_note"
    }
}

# CONSTRAINTS
# Sign-off's switch makes the SDC hold the scan controls by case analysis, as sign-off does. A trial
# without parasitics reads netlists from before the clock tree, so its clocks stay ideal.
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built $parasitics
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}

# REPORTS
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set figures [format "setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]
if {!$parasitics} {
    append figures " (trial without parasitics, ideal clocks)"
}
if {$setup_wns < 0 || $hold_wns < 0} {
    fail "$label: $figures"
}
puts "FLAT_TIMING PASS $label: $figures"
