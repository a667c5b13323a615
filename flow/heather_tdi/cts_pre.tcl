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

# LINE STROBE PATH
# Counted from the registers' mean arrival, the line strobe's budget leaves 10 to 25 ps between its setup and
# its hold at SS once OCV on both clock paths is taken off, and its hold at FF needs data delay that costs
# more at SS. Every cell from the port to the register that takes it is therefore SLVT and kept so: RVT gates
# slow by 2.2 from FF to SS on this path and SLVT ones by 1.6, and the SLVT scan flop's setup and hold
# together are 8 ps shorter at SS than the RVT one's. The register is kept from the clock tree stage on
# (cts_post.tcl), since the tree builder cannot connect a kept register's clock.
source $::env(PROJECT_DIR)/flow/heather_tdi/line_strobe.tcl
lassign [line_strobe_path] strobe_cells strobe_register
foreach inst [concat $strobe_cells [list $strobe_register]] {
    set master [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        error "[$inst getName] has no SLVT twin $master"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "line strobe: [$inst getName] is $master"
}
foreach inst $strobe_cells {
    $inst setDoNotTouch 1
}

# SLICE CLOCK PINS
# Left to the tree builder, the slices' clock pins sat at different depths (seven buffers from the port in
# revision A, five in B), behind drivers that were then sized across thresholds. They leave the clock's root
# net here and join the trunk below.
set ::slice_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tdi_slice"} continue
    set pin [$inst findITerm clk_core]
    if {[$pin getNet] eq "NULL"} {
        error "[$inst getName]/clk_core has no net"
    }
    lappend ::slice_clock_pins [$inst getName]
    $pin disconnect
}
if {[llength $::slice_clock_pins] != 4} {
    error "expected four slice clock pins, found [llength $::slice_clock_pins]"
}
puts "slice clocks: [llength $::slice_clock_pins] slice clock pins taken off the tree"

# SLICE CLOCK TRUNK
# The clock enters at the west edge and runs along the band's lowest rows to the middle of the slice row,
# where it splits in an H, with one buffer above the middle of each pair of slices. The registers of the top
# join the pair nets, each on the side of the row where it stands, and so do the slices' clock pins. The
# tree builder grows the trees below the pair nets and balances the top's registers there against the
# slices, whose registers lie the slices' insertion delay behind their pins. Each slice therefore shares
# its clock down to the pair net with the registers around it.
proc dbu {microns} { ord::microns_to_dbu $microns }
proc um {dbu} { ord::dbu_to_microns $dbu }

set trunk_step 200.0
set trunk_y [expr {$::env(TOP_BAND_FLOOR) + 0.54}]

proc trunk_buffer {name x y input_net master} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setDoNotTouch 1
    return $output
}

set port [$block findBTerm clk_core]
set root_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

set slice_pins {}
foreach name $::slice_clock_pins {
    set inst [$block findInst $name]
    set box [[[$inst getMaster] findMTerm clk_core] getBBox]
    set x [expr {[lindex [$inst getLocation] 0] + ([$box xMin] + [$box xMax]) / 2}]
    lappend slice_pins [list [um $x] $name]
}
set slice_pins [lsort -real -index 0 $slice_pins]
set slice_x [lmap entry $slice_pins { lindex $entry 0 }]
set pair_x [list [expr {([lindex $slice_x 0] + [lindex $slice_x 1]) / 2}] \
    [expr {([lindex $slice_x 2] + [lindex $slice_x 3]) / 2}]]
set middle_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}]

# Repeaters from the port to the middle, the first beside the port. The middle and the pairs each drive two
# long arms, so they are larger cells.
set trunk_length [expr {abs($middle_x - $port_x) + abs($trunk_y - $port_y)}]
set segments [expr {max(1, int(ceil($trunk_length / $trunk_step)))}]
set net [trunk_buffer slice_clock_trunk_0 [expr {$port_x + 1.0}] $port_y $root_net BUFx12_ASAP7_75t_R]
for {set index 1} {$index < $segments} {incr index} {
    set share [expr {double($index) / $segments}]
    set net [trunk_buffer slice_clock_trunk_$index [expr {$port_x + $share * ($middle_x - $port_x)}] \
        [expr {$port_y + $share * ($trunk_y - $port_y)}] $net BUFx12_ASAP7_75t_R]
}
set middle_net [trunk_buffer slice_clock_middle $middle_x $trunk_y $net BUFx24_ASAP7_75t_R]
set pair_nets [lmap side {0 1} {
    trunk_buffer slice_clock_pair_$side [lindex $pair_x $side] $trunk_y $middle_net BUFx16f_ASAP7_75t_R
}]

# Slices and registers onto the pair nets, by side
foreach entry $slice_pins index {0 1 2 3} {
    [[$block findInst [lindex $entry 1]] findITerm clk_core] connect [lindex $pair_nets [expr {$index / 2}]]
}
set moved {0 0}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[string match slice_clock_* [$inst getName]]} continue
    set side [expr {[um [lindex [$inst getLocation] 0]] < $middle_x ? 0 : 1}]
    $iterm disconnect
    $iterm connect [lindex $pair_nets $side]
    lset moved $side [expr {[lindex $moved $side] + 1}]
}
puts [format "slice clocks: trunk of %d repeaters to x %.1f um, pairs at %.1f and %.1f um; %d and %d register clock pins on the pair nets" \
    $segments $middle_x {*}$pair_x {*}$moved]

# The builder spends no skew on paths, so that it balances the registers against the slices as designed.
set link_net [[$block findBTerm clk_link] getNet]
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -no_timing \
    -clk_nets [concat [lmap net $pair_nets { $net getName }] [$link_net getName]]]
