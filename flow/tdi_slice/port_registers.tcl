# OUTPUT REGISTERS AT THEIR PINS
# The top decodes hdr_valid and cal_req_valid in logic before its first register, so these two leave the
# slice with the least delay that a register, its inverter and a port buffer give. Global placement left
# them 40 to 70 um from their pins. The three cells move to their pin, and detailed placement legalizes
# them there. Their D paths have over 100 ps of slack at SS to pay for the wire that moves to them.
set port_register_outputs {hdr_valid cal_req_valid}
set port_register_buffer BUFx4f_ASAP7_75t_R

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.27]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

foreach name $port_register_outputs {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]

    # From the pin back through buffers and inverters that drive nothing else, up to the register
    set cells {}
    set net [$bterm getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} { error "port register: no driver on [$net getName] behind $name" }
        set inst [$driver getInst]
        lappend cells $inst
        if {[$inst findITerm SI] ne "NULL"} break
        set inputs [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set iterm
        }]
        if {[llength $inputs] != 1} { error "port register: [$inst getName] behind $name is not a buffer or inverter" }
        set net [[lindex $inputs 0] getNet]
        if {[llength [$net getITerms]] != 2 || [llength $cells] > 3} {
            error "port register: [$net getName] behind $name drives more than the port"
        }
    }

    # The port buffer starts as a BUFx4f for the top's ten loads on cal_req_valid, and the repair sizes it
    # again against the port's load.
    set buffer [lindex $cells 0]
    if {![string match BUF* [[$buffer getMaster] getName]]} { error "port register: $name has no port buffer" }
    $buffer swapMaster [[ord::get_db] findMaster $port_register_buffer]

    # Side by side in the third row under the core's north edge, the buffer nearest the pin
    set x $pin_x
    set y [expr {[$core yMax] - 3 * $row_height}]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max($x - $width, [$core xMin]), [$core xMax] - $width)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts [format "port register: %s and %d cells at (%.2f, %.2f) um" [[lindex $cells end] getName] \
        [expr {[llength $cells] - 1}] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
estimate_parasitics -placement
