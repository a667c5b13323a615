proc fail {text} {
    puts "FLAT_TIMING FAIL $text"
    exit 1
}

# SETUP
# The flat kind links both levels' netlists. The block kind times the top as its own timing does, with
# the slice's Liberty view of the corner in place of its netlist and the top's parasitics alone.
set kind flat
if {[info exists ::env(FLAT_KIND)] && $::env(FLAT_KIND) ne ""} {
    set kind $::env(FLAT_KIND)
}
switch -- $kind {
    flat {
        set slice_inputs {FLAT_SLICE_NETLIST FLAT_SLICE_SPEF}
    }
    block {
        set slice_inputs {FLAT_SLICE_LIB}
    }
    default {
        fail "setup: FLAT_KIND is $kind, not flat or block"
    }
}
foreach name [list FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TABLE {*}$slice_inputs] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "setup: $name is not set"
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "$mode $corner"
if {$kind eq "block"} {
    set label "block $label"
}
set table $::env(FLAT_TABLE)
set top_spef [string map [list \{corner\} $corner] $::env(FLAT_TOP_SPEF)]

# Without parasitics the run is a trial of the script, and its figures are estimates.
set inputs [list $::env(FLAT_TOP_NETLIST) {*}$::env(FLAT_SDC)]
if {$kind eq "flat"} {
    set slice_spef [string map [list \{corner\} $corner] $::env(FLAT_SLICE_SPEF)]
    set parasitics [expr {$top_spef ne "none" || $slice_spef ne "none"}]
    lappend inputs $::env(FLAT_SLICE_NETLIST)
    if {$parasitics} {
        lappend inputs $top_spef $slice_spef
    }
} else {
    set slice_lib [string map [list \{corner\} $corner] $::env(FLAT_SLICE_LIB)]
    set parasitics [expr {$top_spef ne "none"}]
    lappend inputs $slice_lib
    if {$parasitics} {
        lappend inputs $top_spef
    }
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "$label: $file is missing"
    }
}
if {![file isdirectory [file dirname $table]]} {
    fail "$label: the folder of $table is missing"
}

# LIBRARIES
source [file join [file dirname [info script]] .. flow scripts corner_libs.tcl]
read_corner_libraries $corner
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
if {$kind eq "block"} {
    read_liberty $slice_lib
}

# HIERARCHY
if {$kind eq "flat"} {
    read_verilog $::env(FLAT_SLICE_NETLIST)
}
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
    if {$kind eq "flat"} {
        foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
            read_spef -path $slice $slice_spef
        }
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

# PORT BUDGETS
# The port delays are read back from the constraints as the timer holds them, so that each budget shows
# the register that it counts from.
set held_sdc [file rootname $table].sdc
write_sdc -no_timestamp $held_sdc
set budgets {}
set handle [open $held_sdc]
foreach line [split [read $handle] \n] {
    if {![regexp {^set_(input|output)_delay } $line -> direction]} {
        continue
    }
    if {![regexp {^set_\S+ \S+ -clock \[get_clocks \{([^\}]+)\}\] .*\[get_ports \{([^\}]+)\}\]$} $line -> clock ports]} {
        fail "$label: unparsed port delay in $held_sdc: $line"
    }
    set reference -
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference
    foreach port $ports {
        dict set budgets $port [list $direction $clock $reference]
    }
}
close $handle
if {![dict size $budgets]} {
    fail "$label: $held_sdc holds no port delay"
}

# REFERENCE PINS
set references {}
dict for {port budget} $budgets {
    lassign $budget direction clock reference
    dict incr references [list $clock $reference]
}
set reference_arrival {}
foreach key [lsort [dict keys $references]] {
    lassign $key clock reference
    set count [dict get $references $key]
    set ports [expr {$count == 1 ? "1 port" : "$count ports"}]
    if {$reference eq "-"} {
        puts "REFERENCE $label $clock: none, counted from the clock edge, $ports"
        continue
    }
    set pin [get_pins -quiet $reference]
    if {[llength $pin] != 1} {
        fail "$label: reference pin $reference of $clock is not found"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "$label: reference pin $reference of $clock has no clock arrival"
    }
    dict set reference_arrival $reference [list $early $late]
    puts [format "REFERENCE %s %s: %s, early %.1f ps, late %.1f ps, mean of the registers %.1f ps, %s" \
        $label $clock $reference $early $late [mean_clock_arrival $clock] $ports]
}

# BOUNDARY POINTS
# Every port with a delay, and every signal pin of a slice. A slice pin is reported by the worst path
# through it, so in the flat kind that path runs on to a slice register. A pin that is not wired on both
# sides has no path and gets none. The leaf pins on the slice's side of a pin (the view's pin itself in
# the block kind) mark where a path crosses it.
set points {}
foreach port [lsort -dictionary [dict keys $budgets]] {
    lassign [dict get $budgets $port] direction clock reference
    lappend points [list $port $direction $clock $reference 1 {}]
}
foreach slice [lsort [lmap cell $slices { get_full_name $cell }]] {
    foreach pin [lsort -dictionary [lmap pin [get_pins $slice/*] { get_full_name $pin }]] {
        set object [get_pins $pin]
        set direction [get_property $object direction]
        if {$direction ni {input output}} {
            continue
        }
        set on_clock 0
        set inside {}
        if {[$object is_leaf]} {
            set inside [list $pin]
        }
        set outside 0
        set leaves [$object connected_pin_iterator]
        while {[$leaves has_next]} {
            set leaf [$leaves next]
            set leaf_name [get_full_name $leaf]
            if {![$leaf is_leaf] || $leaf_name eq $pin} {
                continue
            }
            if {[sta::is_clock $leaf]} {
                set on_clock 1
            }
            if {[string match $slice/* $leaf_name]} {
                lappend inside $leaf_name
            } else {
                set outside 1
            }
        }
        $leaves finish
        if {$on_clock} {
            continue
        }
        set wired [expr {[llength $inside] && $outside}]
        lappend points [list $pin slice_[string range $direction 0 end-3] - - $wired $inside]
    }
}

# Clock latency at the launching register's clock pin, or at the reference pin of an input budget.
proc launch_latency {end side} {
    set start [$end startpoint]
    if {[$start is_top_level_port]} {
        set port [get_full_name $start]
        if {![dict exists $::budgets $port]} {
            return -
        }
        set reference [lindex [dict get $::budgets $port] 2]
        if {$reference eq "-"} {
            return -
        }
        return [lindex [dict get $::reference_arrival $reference] [expr {$side eq "max"}]]
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [[$end path] tag] -> clock mark]} {
        return -
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set edge_time [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] [expr {$edge eq "fall"}]]]
    foreach pin [get_pins -of_objects [$start instance]] {
        if {[$pin is_leaf] && [sta::is_clock $pin]} {
            return [expr {[get_property $pin arrival_${side}_$edge] - $edge_time}]
        }
    }
    return -
}

# Data arrival at the top's pin beside the slice pin that the path crosses: the driver before a path
# enters a slice, or the load after it leaves one. That pin is the same in both kinds. A port's path may
# cross at any slice pin.
proc crossing_arrival {end into crossing} {
    set points [$end points]
    if {!$into} {
        set points [lreverse $points]
    }
    set outside {}
    foreach point $points {
        set name [get_full_name [$point pin]]
        if {[llength $crossing] ? $name in $crossing : [regexp {^u_slice\d+/} $name]} {
            if {$outside eq ""} {
                return -
            }
            return [format %.1f [sta::time_sta_ui [$outside arrival]]]
        }
        set outside $point
    }
    return -
}

# Slack, start, end, launch and capture latency, common path credit and crossing arrival of the worst path.
proc worst_path {selector object side into crossing} {
    set worst {}
    foreach end [find_timing_paths $selector $object -path_delay $side] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        return {none - - - - - -}
    }
    set launch [launch_latency $worst $side]
    if {$launch ne "-"} {
        set launch [format %.1f $launch]
    }
    list [format %.2f [sta::time_sta_ui [$worst slack]]] [get_full_name [$worst startpoint]] \
        [get_full_name [$worst endpoint]] $launch [format %.1f [sta::time_sta_ui [$worst target_clk_delay]]] \
        [format %.1f [sta::time_sta_ui [$worst check_crpr]]] [crossing_arrival $worst $into $crossing]
}

# BOUNDARY TABLE
# The table is written under a temporary name and ends in its row count, so that a cut-off copy is seen.
set columns {point kind clock reference reference_early reference_late
    setup_slack setup_start setup_end setup_launch setup_capture setup_crpr setup_cross
    hold_slack hold_start hold_end hold_launch hold_capture hold_crpr hold_cross}
set handle [open $table.new w]
puts $handle [join $columns \t]
set rows 0
foreach point $points {
    lassign $point name point_kind clock reference wired crossing
    switch -- $point_kind {
        input {
            set selector -from
            set object [get_ports $name]
        }
        output {
            set selector -to
            set object [get_ports $name]
        }
        default {
            set selector -through
            set object [get_pins $name]
        }
    }
    set into [expr {$point_kind in {input slice_in}}]
    set arrival {- -}
    if {$reference ne "-"} {
        set arrival [lmap time [dict get $reference_arrival $reference] { format %.1f $time }]
    }
    if {$wired} {
        set setup [worst_path $selector $object max $into $crossing]
        set hold [worst_path $selector $object min $into $crossing]
    } else {
        set setup {none - - - - - -}
        set hold {none - - - - - -}
    }
    puts $handle [join [list $name $point_kind $clock $reference {*}$arrival {*}$setup {*}$hold] \t]
    incr rows
}
puts $handle "# $rows rows"
close $handle
file rename -force $table.new $table
puts "boundary table $table: $rows points"

# VERDICT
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
