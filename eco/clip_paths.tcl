source $::env(PROJECT_DIR)/flow/scripts/corner_libs.tcl
set corner $::env(REPORT_CORNER)
read_corner_libraries $corner
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_DIR)/routed_timing_$corner.spef

# PATHS THROUGH THE ECO'S CELLS
# The worst path through each input that the ECO connects, as its list names them. Setup is read at SS,
# hold at both corners.
set report [open $::env(REPORT_FILE) a]
set file [open $::env(ECO_SPARES)]
set rows [lrange [lsearch -all -inline -not -regexp [split [read $file] \n] {^#|^$}] 1 end]
close $file
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
set worst_hold ""
set failed 0
set held {}
foreach row $rows {
    lassign [split $row \t] instance cell function inputs output
    set pins {}
    foreach input [split $inputs ,] {
        set pin [lindex [split $input =] 0]
        if {[lsearch -exact $pins $pin] < 0} {
            lappend pins $pin
        }
    }
    foreach pin $pins {
        set through [get_pins -quiet $instance/$pin]
        if {[llength $through] == 0} {
            puts $report "CLIPHOLD FAIL: $instance has no timed path ($instance/$pin not found)"
            set failed 1
            continue
        }
        foreach check $checks {
            set ends [find_timing_paths -through $through -path_delay $check -group_path_count 1]
            if {[llength $ends] == 0} {
                puts $report [format "%s %-5s %-22s %-4s     none  (no path under this mode's constraints)" $corner \
                    [expr {$check eq "max" ? "setup" : "hold"}] $instance $pin]
                continue
            }
            set end [lindex $ends 0]
            set slack [get_property $end slack]
            set start [get_full_name [get_property $end startpoint]]
            set stop [get_full_name [get_property $end endpoint]]
            set kind [expr {$check eq "max" ? "setup" : "hold"}]
            puts $report [format "%s %-5s %-22s %-4s %8.1f ps  %s -> %s" $corner $kind $instance $pin $slack $start $stop]
            if {$check eq "min" && $corner eq $::env(HOLD_CORNER)} {
                dict set held $instance 1
                if {$worst_hold eq "" || $slack < $worst_hold} {
                    set worst_hold $slack
                }
                if {$slack < $::env(REQUIRED_PS)} {
                    set failed 1
                }
            }
        }
    }
}
if {$corner eq $::env(HOLD_CORNER)} {
    foreach row $rows {
        set instance [lindex [split $row \t] 0]
        if {![dict exists $held $instance]} {
            puts $report "CLIPHOLD FAIL: $instance has no timed path"
            set failed 1
        }
    }
    if {$failed || $worst_hold eq ""} {
        puts $report "CLIPHOLD FAIL: worst hold at $corner [expr {$worst_hold eq "" ? "none" : [format %.1f $worst_hold]}] ps, at least $::env(REQUIRED_PS) ps wanted"
    } else {
        puts $report "CLIPHOLD PASS: worst hold at $corner [format %.1f $worst_hold] ps on the ECO's paths, at least $::env(REQUIRED_PS) ps wanted"
    }
}
close $report
