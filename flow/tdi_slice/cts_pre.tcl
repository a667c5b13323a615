# CLOCK WIRES
# Tree wires are estimated on M5, where the router puts them, instead of the platform's average.
set_wire_rc -clock -layer M5

# REGISTER FILE CLOCKS
# The tree builder would put the register files on a macro tree of their own and clock them late. Their
# clock gates leave clk_core here and join a branch of their own after it (cts_post.tcl). Each gate drives a
# 25 fF clock pin, which the RTL's ICGx1 takes over 200 ps to charge at SS, so it becomes an ICGx4.
set block [ord::get_db_block]
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set drives_macro 0
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set drives_macro 1
        }
    }
    if {!$drives_macro} continue
    lappend ::macro_clock_gates [$inst getName]
    [$inst findITerm CLK] disconnect
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
}
puts "register file clocks: [llength $::macro_clock_gates] clock gates taken off the tree"
