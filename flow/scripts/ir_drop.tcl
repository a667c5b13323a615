# The project's own static drop analysis of a layout, fed at the bump model's source points.
#
# Inputs (environment):
#   IR_LEFS        technology, cell and macro abstracts, in that order
#   IR_DEF         the layout
#   IR_POWER       tables of instance power (columns instance, cell, total_w), one row an instance; "none"
#                  for an early analysis, in which only the instances of IR_MASTER_MW and of the
#                  tables in IR_LOADS draw current
#   IR_LOADS       further power tables (the slices' pin pieces), read also in an early analysis
#   IR_MASTER_MW   "MASTER MW ...": every instance of MASTER takes MW milliwatts instead of its row
#   IR_SOURCES     a Tcl file that sets the dict bump_sources: NET -> {{x y} ...} in um, on M9; "pins" to
#                  feed each net over its block pins instead
#   IR_NETS        supply nets, the first the power net ("VDD VSS")
#   IR_VOLTS       supply voltage
#   IR_LIMIT_PCT   largest drop allowed, in percent of the supply
#   IR_OUT         folder for NET.voltage.csv
#   IR_RC          the platform's layer resistances (set_layer_rc commands)
#   IR_SCALE       factor on every instance's power (1 unless a test case raises it)
# Prints one IR line a net and a last line "IR PASS" or "IR FAIL: ..."; exits non-zero on a failure.

proc ir_fail {message} {
    puts "IR FAIL: $message"
    exit 1
}

foreach name {IR_LEFS IR_DEF IR_POWER IR_SOURCES IR_NETS IR_VOLTS IR_LIMIT_PCT IR_OUT IR_RC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { ir_fail "$name is not set" }
}
set early [expr {$::env(IR_POWER) eq "none"}]
set over_pins [expr {$::env(IR_SOURCES) eq "pins"}]
set tables [expr {[info exists ::env(IR_LOADS)] ? $::env(IR_LOADS) : {}}]
if {!$early} { set tables [concat $::env(IR_POWER) $tables] }
set inputs [concat $::env(IR_LEFS) [list $::env(IR_DEF) $::env(IR_RC)] $tables]
if {!$over_pins} { lappend inputs $::env(IR_SOURCES) }
foreach path $inputs {
    if {![file readable $path]} { ir_fail "$path is missing" }
}
set scale [expr {[info exists ::env(IR_SCALE)] && $::env(IR_SCALE) ne "" ? $::env(IR_SCALE) : 1.0}]
set master_mw [expr {[info exists ::env(IR_MASTER_MW)] ? $::env(IR_MASTER_MW) : {}}]
set volts $::env(IR_VOLTS)
set nets $::env(IR_NETS)
file mkdir $::env(IR_OUT)

foreach lef $::env(IR_LEFS) { read_lef $lef }
read_def $::env(IR_DEF)
# The platform gives its resistances as set_layer_rc commands, in kilohms a micron of a minimum-width wire
# and kilohms a cut. The drop analysis prefers such per-length values to the layers' own, and would then
# take every strap as a minimum-width wire; so they are read here and set on the layers as ohms a square and
# ohms a cut. M8 and M9, which the platform leaves out, take M7's sheet resistance.
proc set_layer_rc {args} {
    set layer [expr {[dict exists $args -layer] ? [dict get $args -layer] : [dict get $args -via]}]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} { ir_fail "the platform's resistances name no layer $layer" }
    set kilohms [dict get $args -resistance]
    if {[dict exists $args -via]} {
        $tech_layer setResistance [expr {$kilohms * 1e3}]
    } else {
        $tech_layer setResistance [expr {$kilohms * 1e3 * [ord::dbu_to_microns [$tech_layer getWidth]]}]
    }
}
proc set_wire_rc {args} {}
source $::env(IR_RC)
set m7_sheet [[[ord::get_db_tech] findLayer M7] getResistance]
foreach layer {M8 M9} { [[ord::get_db_tech] findLayer $layer] setResistance $m7_sheet }
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    set resistance [[[ord::get_db_tech] findLayer $layer] getResistance]
    if {!($resistance > 0)} { ir_fail "$layer has no resistance" }
    puts [format "IR layer %s: %.4g ohm" $layer $resistance]
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Instance power
set rows [dict create]
foreach table $tables {
    set handle [open $table]
    set header [split [gets $handle] "\t"]
    foreach column {instance cell total_w} {
        set index($column) [lsearch -exact $header $column]
        if {$index($column) < 0} { ir_fail "$table has no column $column" }
    }
    set number 1
    while {[gets $handle line] >= 0} {
        incr number
        if {$line eq ""} { continue }
        set fields [split $line "\t"]
        if {[llength $fields] != [llength $header]} { ir_fail "$table line $number has [llength $fields] fields" }
        set watts [lindex $fields $index(total_w)]
        if {![string is double -strict $watts]} { ir_fail "$table line $number: total_w '$watts' is not a number" }
        dict set rows [lindex $fields $index(instance)] $watts
    }
    close $handle
}

# Each rail carries the power of the instances that have a pin on it. The slices' pin pieces have one.
set total [dict create]
foreach net_name $nets { dict set total $net_name 0.0 }
set missing {}
set overridden [dict create]
set master_nets [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $master_nets $master]} {
        set on {}
        foreach mterm [[$inst getMaster] getMTerms] {
            switch [$mterm getSigType] {
                POWER { lappend on [lindex $nets 0] }
                GROUND { lappend on {*}[lrange $nets 1 end] }
            }
        }
        dict set master_nets $master [lsort -unique $on]
    }
    if {[dict exists $master_mw $master]} {
        set watts [expr {[dict get $master_mw $master] * 1e-3}]
        dict incr overridden $master
    } elseif {[dict exists $rows $name]} {
        set watts [dict get $rows $name]
    } elseif {$early} {
        set watts 0.0
    } else {
        lappend missing $name
        continue
    }
    set watts [expr {$watts * $scale}]
    foreach net_name [dict get $master_nets $master] { dict set total $net_name [expr {[dict get $total $net_name] + $watts}] }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
if {[llength $missing] > 0} {
    ir_fail "[llength $missing] instances have no power row, first [lrange $missing 0 4]"
}
dict for {master count} $overridden {
    puts "IR power: $count instances of $master at [dict get $master_mw $master] mW each"
}
foreach net_name $nets {
    puts [format "IR power: %.1f mW on %s (scale %s)" [expr {[dict get $total $net_name] * 1e3}] $net_name $scale]
}

if {$early} { puts "IR power: early analysis, only the instances above draw current" }

# Sources: the grid's own pins become plain wires, and the bump points become the pins.
if {$over_pins} {
    puts "IR sources: each net is fed over its block pins"
    set bump_sources {}
} else {
    source $::env(IR_SOURCES)
}
set m9 [$tech findLayer M9]
set half [expr {[$block micronsToDbu 0.1]}]
foreach net_name [expr {$over_pins ? {} : $nets}] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} { ir_fail "no net $net_name" }
    if {![dict exists $bump_sources $net_name]} { ir_fail "no bump points for $net_name" }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    # Every point must lie on an M9 wire of its net.
    set strips {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
                lappend strips [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    set bterm [odb::dbBTerm_create $net bump_$net_name]
    $bterm setSigType [$net getSigType]
    set bpin [odb::dbBPin_create $bterm]
    set count 0
    foreach point [dict get $bump_sources $net_name] {
        set x [$block micronsToDbu [lindex $point 0]]
        set y [$block micronsToDbu [lindex $point 1]]
        set on 0
        foreach strip $strips {
            lassign $strip x0 y0 x1 y1
            if {$x - $half >= $x0 && $x + $half <= $x1 && $y >= $y0 && $y <= $y1} { set on 1; break }
        }
        if {!$on} { ir_fail "bump point ($point) of $net_name is not on an M9 wire of it" }
        odb::dbBox_create $bpin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        incr count
    }
    $bpin setPlacementStatus FIRM
    puts "IR sources: $count points on $net_name"
}

set_pdnsim_net_voltage -net [lindex $nets 0] -voltage $volts
foreach net_name [lrange $nets 1 end] { set_pdnsim_net_voltage -net $net_name -voltage 0 }

set failed {}
foreach net_name $nets {
    set file $::env(IR_OUT)/$net_name.voltage.csv
    file delete -force $file
    if {[catch {analyze_power_grid -net $net_name -voltage_file $file} error]} {
        ir_fail "the analysis of $net_name stopped: $error"
    }
    if {![file readable $file]} { ir_fail "the analysis of $net_name wrote no $file" }
    set handle [open $file]
    gets $handle
    set worst -1.0
    set where ""
    set nodes 0
    while {[gets $handle line] >= 0} {
        set fields [split $line ","]
        if {[llength $fields] != 6} { ir_fail "$file: unparsed line '$line'" }
        lassign $fields inst term layer x y voltage
        if {![string is double -strict $voltage]} { ir_fail "$file: unparsed voltage '$voltage'" }
        set drop [expr {$net_name eq [lindex $nets 0] ? $volts - $voltage : $voltage}]
        incr nodes
        if {$drop > $worst} { set worst $drop; set where "$inst ($x, $y)" }
    }
    close $handle
    if {$nodes == 0} { ir_fail "$file holds no node" }
    set pct [expr {100.0 * $worst / $volts}]
    set verdict [expr {$pct <= $::env(IR_LIMIT_PCT) ? "pass" : "fail"}]
    puts [format "IR %s: %s, worst drop %.2f mV (%.3f %%, limit %s %%) at %s over %d pins" \
        $net_name $verdict [expr {$worst * 1e3}] $pct $::env(IR_LIMIT_PCT) $where $nodes]
    if {$verdict eq "fail"} { lappend failed [format "%s %.3f %%" $net_name $pct] }
}
if {[llength $failed] > 0} { ir_fail "over [set ::env(IR_LIMIT_PCT)] %: [join $failed {, }]" }
puts "IR PASS"
