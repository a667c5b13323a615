# SAMPLE INPUTS HELD THROUGH THIS STAGE
# The clock tree stage repairs hold on the sample inputs to within one buffer of its margin. On the global
# routes they read a few ps shorter at FF than they do routed, and this stage's repair then put one more
# buffer of 12 to 17 ps at FF on many of them, which cost up to 40 ps of setup at SS and failed the 390 ps
# sample budget. Their nets and buffers are therefore held as the clock tree stage left them. Routed, the
# chains of nets up to 40 um kept within 2.4 ps of that stage's hold at FF, and those with a net of 60 to
# 100 um lost up to 10 ps, so a chain with a net over 40 um stays free for the repair.
set block [ord::get_db_block]
set longest_held [ord::microns_to_dbu 40.0]
set ::held_sample_nets {}
set ::held_sample_buffers {}
set free_chains 0

proc net_length {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

foreach bterm [$block getBTerms] {
    if {![string match samp_* [$bterm getName]]} continue
    set nets {}
    set buffers {}
    set net [$bterm getNet]
    while {1} {
        lappend nets $net
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        lappend buffers $inst
        set net [[$inst findITerm Y] getNet]
    }
    if {[tcl::mathfunc::max {*}[lmap net $nets {net_length $net}]] > $longest_held} {
        incr free_chains
        continue
    }
    lappend ::held_sample_nets {*}$nets
    lappend ::held_sample_buffers {*}$buffers
}
foreach net $::held_sample_nets { $net setDoNotTouch 1 }
foreach inst $::held_sample_buffers { $inst setDoNotTouch 1 }
puts "sample inputs: [llength $::held_sample_nets] nets and [llength $::held_sample_buffers] buffers held, $free_chains chains with a long net left free"
