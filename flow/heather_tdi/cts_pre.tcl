# CLOCK WIRES
# Tree wires are estimated as M5 wires rather than the platform's average clock wire, which has 2.7 times
# the resistance. Even so the estimate reads the routed tree about 90 ps late at SS.
set_wire_rc -clock -layer M5

# CALIBRATION RAM CLOCKS
# The tree builder would put the RAMs on the slices' macro tree and clock them far from the registers around
# them. Each RAM's clock gate leaves clk_core here and is hung on the register tree after it (cts_post.tcl).
# The RTL's ICGx1 is slow to charge the RAM's 25 fF clock pin, so the gate becomes an ICGx4.
set block [ord::get_db_block]
set ::ram_clock_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set clock_net [[$inst findITerm clk] getNet]
    set gate ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName] is not clocked by a clock gate"
    }
    lappend ::ram_clock_gates [$gate getName]
    [$gate findITerm CLK] disconnect
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
}
puts "calibration RAM clocks: [llength $::ram_clock_gates] clock gates taken off the tree"
