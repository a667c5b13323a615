set design $::env(READBACK_DESIGN)
set physical [expr {[llength [info commands read_lef]] > 0}]
set session [expr {$physical ? "OpenROAD" : "OpenSTA"}]
set findings 0

proc fail {text} {
    incr ::findings
    puts "FAIL $text"
}

# A hand-off file must read without a single warning. The platform's own Liberty files carry warnings of
# their own, so they are read as they are.
proc read_checked {command path} {
    if {![file readable $path]} {
        fail "$path cannot be read"
        return
    }
    run_checked $path [list $command $path]
}

proc run_checked {label command} {
    sta::redirect_string_begin
    set failed [catch {{*}$command} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} {
        fail "$label: $message"
    }
    foreach line [split $output "\n"] {
        if {[regexp -nocase {warning|error} $line]} {
            fail "$label: $line"
        }
    }
}

# Liberty ports, bus bits expanded, with their direction as input, output, inout, power or ground
proc liberty_pins {cell} {
    set pins [dict create]
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus] || [$port is_bundle]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set bit [$members next]
                dict set pins [$bit name] [port_direction [get_property $bit direction]]
            }
            $members finish
        } else {
            dict set pins [$port name] [port_direction [get_property $port direction]]
        }
    }
    $ports finish
    return $pins
}

proc port_direction {direction} {
    return [dict get {input input output output tristate output bidirect inout inout inout
        INPUT input OUTPUT output INOUT inout power power ground ground} $direction]
}

proc signal_pins {pins} {
    return [dict filter $pins script {pin direction} {expr {$direction ni {power ground}}}]
}

# Every pin of the reference must be in the other view with the same direction, and the other view must
# have no pin of its own.
proc compare_pins {reference reference_name other other_name} {
    dict for {pin direction} $reference {
        if {![dict exists $other $pin]} {
            fail "pin $pin of $reference_name is missing from $other_name"
        } elseif {[dict get $other $pin] ne $direction} {
            fail "pin $pin is $direction in $reference_name and [dict get $other $pin] in $other_name"
        }
    }
    dict for {pin direction} $other {
        if {![dict exists $reference $pin]} {
            fail "pin $pin of $other_name is missing from $reference_name"
        }
    }
}

# PLATFORM
if {$physical} {
    foreach lef $::env(READBACK_PLATFORM_LEFS) {
        read_lef $lef
    }
}
foreach library $::env(READBACK_PLATFORM_LIBS) {
    read_liberty $library
}

# HAND-OFF VIEWS
if {$physical} {
    foreach lef $::env(READBACK_LEFS) {
        read_checked read_lef $lef
    }
}
foreach library $::env(READBACK_LIBS) {
    read_checked read_liberty $library
}
set views {}
foreach library $::env(READBACK_VIEWS) {
    set known [lmap item [get_libs *] {get_name $item}]
    read_checked read_liberty $library
    set cell NULL
    foreach item [get_libs *] {
        if {[get_name $item] ni $known} {
            set cell [$item find_liberty_cell $design]
        }
    }
    if {$cell eq "NULL"} {
        fail "$library has no cell $design"
    } else {
        lappend views [list [file tail $library] $cell]
    }
}

# LIBERTY
# The first view is the reference for the other corners, the abstract and the netlist.
if {[llength $views] == 0} {
    puts "READBACK FAIL: $findings findings"
    exit 1
}
lassign [lindex $views 0] reference_name reference_cell
set reference [liberty_pins $reference_cell]
foreach view [lrange $views 1 end] {
    lassign $view name cell
    compare_pins $reference $reference_name [liberty_pins $cell] $name
}

# ABSTRACT
if {$physical} {
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "no LEF macro $design was read"
    } else {
        set abstract [dict create]
        foreach mterm [$master getMTerms] {
            set shapes 0
            foreach mpin [$mterm getMPins] {
                incr shapes [llength [$mpin getGeometry]]
            }
            if {$shapes == 0} {
                fail "pin [$mterm getName] has no shape in the abstract"
            }
            set direction [port_direction [$mterm getIoType]]
            if {[$mterm getSigType] eq "POWER"} {
                set direction power
            } elseif {[$mterm getSigType] eq "GROUND"} {
                set direction ground
            }
            dict set abstract [$mterm getName] $direction
        }
        compare_pins $reference $reference_name $abstract "the abstract"
    }
}

# NETLIST
read_checked read_verilog $::env(READBACK_NETLIST)
run_checked "link_design $design" [list link_design $design]
set netlist [dict create]
set cells 0
if {$physical} {
    set block [ord::get_db_block]
    if {$block ne "NULL"} {
        foreach bterm [$block getBTerms] {
            dict set netlist [$bterm getName] [port_direction [$bterm getIoType]]
        }
        set cells [llength [$block getInsts]]
    }
} else {
    foreach port [get_ports *] {
        dict set netlist [get_name $port] [port_direction [get_property $port direction]]
    }
    foreach instance [get_cells *] {
        incr cells
        if {[$instance liberty_cell] eq "NULL"} {
            fail "instance [get_name $instance] of cell [get_property $instance ref_name] has no Liberty view"
        }
    }
}
compare_pins [signal_pins $reference] $reference_name $netlist "the netlist"

# VERDICT
set counts "[dict size $reference] pins in [llength $views] Liberty views"
append counts ", [dict size $netlist] ports and $cells cells in the netlist"
set where "$design of [file dirname $::env(READBACK_NETLIST)] in $session"
if {$findings} {
    puts "READBACK FAIL: $findings findings ($where: $counts)"
    exit 1
}
puts "READBACK PASS $where: $counts"
