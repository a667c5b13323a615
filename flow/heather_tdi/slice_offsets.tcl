# SLICE CLOCK OFFSET
# A slice's registers lie behind its clock pin by their mean arrival in the slice's own timing
# (slice_register_clock.tcl), at no slew at the pin. The slew that the top gives the pin moves them as it
# moves the view's max_clock_tree_path. The view's latest register lay 18 ps behind the mean at SS in
# release 2.0's slice, so the view alone put the slices' registers that much late.
proc view_clock_tree_path {lib_file} {
    set input [open $lib_file]
    set text [read $input]
    close $input
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([-0-9.,]+)\"} $text -> template values]} {
        error "$lib_file gives no max_clock_tree_path"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([-0-9.,]+)"\)}]
    if {![regexp $pattern $text -> index]} {
        error "$lib_file has no index for $template"
    }
    list [split $index ,] [split $values ,]
}

proc table_value {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $index $i+1]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set share [expr {($slew - $x0) / ($x1 - $x0)}]
    expr {[lindex $values $i] + $share * ([lindex $values $i+1] - [lindex $values $i])}
}

proc register_mean {file} {
    set input [open $file]
    lassign [gets $input] corner mean
    close $input
    return $mean
}

# The slices' registers against the mean of the top's, midway between early and late, in ps. SCENE is empty
# in a session of one corner.
proc slice_offset {slice lib_file mean_file {scene ""}} {
    set pin [get_pins $slice/clk_core]
    set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
    with_output_to_variable text {report_arrival {*}$options -digits 3 $pin}
    if {![regexp {\(clk_core \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk_core arrival at $slice/clk_core"
    }
    set table [view_clock_tree_path $lib_file]
    with_output_to_variable text {report_slews {*}[expr {$scene eq "" ? {} : [list -scenes $scene]}] -digits 3 $pin}
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> fastest slew]} {
        error "no rising slew at $slice/clk_core"
    }
    set behind [expr {[register_mean $mean_file] + [table_value $table $slew] - [table_value $table 0]}]
    set mean [expr {$scene eq "" ? [mean_clock_arrival clk_core] : [mean_clock_arrival clk_core $scene]}]
    expr {($early + $late) / 2 + $behind - $mean}
}
