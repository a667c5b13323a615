source $::env(PROJECT_DIR)/flow/scripts/corner_libs.tcl
set corner $::env(REPORT_CORNER)
read_corner_libraries $corner
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(SLICE_VIEWS)/tdi_slice_$corner.lib
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

# MASK PATHS
# Every slice's two mask pins must end a timed path from the top's calibration registers, with at least
# the required hold slack.
set required $::env(REQUIRED_PS)
set output [open $::env(REPORT_FILE) w]
set failed 0
set count 0
foreach slice [get_cells -filter "ref_name == tdi_slice" *] {
    foreach bit {26 58} {
        set pin [get_pins "[get_full_name $slice]/cal_rsp_data\[$bit\]"]
        set paths [find_timing_paths -to $pin -path_delay min]
        if {![llength $paths]} {
            puts $output "MASKHOLD FAIL: no timed path ends at [get_full_name $pin]"
            set failed 1
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set verdict [expr {$slack >= $required ? "ok" : "SHORT"}]
        puts $output [format "%-34s from %-40s hold %6.1f ps %s" [get_full_name $pin] $start $slack $verdict]
        if {$slack < $required} {
            set failed 1
        }
        incr count
    }
}
if {$failed} {
    puts $output "MASKHOLD FAIL: $count paths timed, a path is missing or under $required ps at $corner"
} else {
    puts $output "MASKHOLD PASS: $count paths, every one at least $required ps at $corner"
}
close $output
