source $::env(PROJECT_DIR)/flow/scripts/corner_libs.tcl
set corner $::env(REPORT_CORNER)
read_corner_libraries $corner
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(SLICE_VIEWS)/tdi_slice_$corner.lib
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(SPEF_FILE)
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

# The port delays follow a register near the mean arrival, which is found only once the wires are known.
read_sdc $::env(SDC_FILE)

proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk_core \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk_core arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# SAMPLE PINS
# Hold slack at every sample pin of each slice, counted below each bound, with the slice's clock pin against
# the mean arrival of the top's registers.
set bounds {0 10 15 20 25}
set register_mean [mean_clock_arrival clk_core]
set output [open $::env(REPORT_FILE) w]
puts $output [format "%s %s: clk_core registers at %.1f ps" $corner $::env(PARASITICS) $register_mean]
puts $output "slice     clock pin  against registers  pins  worst  median  [join [lmap bound $bounds {format {<%-4s} $bound}] {  }]"
set slices [get_cells -filter "ref_name == tdi_slice" *]
if {[llength $slices] != 4} {
    error "[llength $slices] slices in $::env(ODB_FILE)"
}
foreach slice $slices {
    set name [get_full_name $slice]
    set slacks {}
    foreach pin [get_pins $name/samp*] {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "no hold check at [get_full_name $pin]"
        }
        lappend slacks $slack
    }
    set slacks [lsort -real $slacks]
    set counts [lmap bound $bounds {llength [lmap slack $slacks {if {$slack >= $bound} break; set slack}]}]
    set arrival [clock_arrival $name/clk_core]
    puts $output [format "%-8s  %8.1f   %+15.1f  %5d  %5.1f  %6.1f  %s" $name $arrival [expr {$arrival - $register_mean}] \
        [llength $slacks] [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] \
        [join [lmap count $counts {format %-5d $count}] {  }]]
}
close $output
