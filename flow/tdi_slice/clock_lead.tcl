# Register file clock lead of the routed slice at one corner, with its extracted parasitics: the mean clock
# arrival at the registers less the clock arrival at each register file clock pin. The requirement is at
# least 40 ps at FF. Reads ODB_FILE, SDC_FILE, SPEF_FILE and LEAD_CORNER (SS or FF); writes REPORT_FILE.
source [file dirname [info script]]/../scripts/corner_libs.tcl
set corner $::env(LEAD_CORNER)
read_corner_libraries $corner
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\(clk_core \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "register file clock pin $pin has no clk_core arrival"
}

set registers [mean_clock_arrival clk_core]
set pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "name =~ *clk"]
if {[llength $pins] != 72} {
    error "expected 72 register file clock pins, found [llength $pins]"
}
set latest ""
foreach pin $pins {
    set arrival [clock_arrival [get_full_name $pin]]
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
}
lassign $latest arrival name
set report [open $::env(REPORT_FILE) w]
puts $report [format "register file clock lead at %s: %.1f ps (registers' mean clock arrival %.1f ps, latest of %d register file clock pins %.1f ps at %s)" \
    $corner [expr {$registers - $arrival}] $registers [llength $pins] $arrival $name]
close $report
