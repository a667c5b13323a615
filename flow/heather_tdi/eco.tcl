source $::env(PROJECT_DIR)/flow/scripts/corner_libs.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# CORNERS
define_corners slow fast
foreach {corner lib_corner} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $::env(SLICE_VIEWS)/tdi_slice_$lib_corner.lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
# The layout flow's barred cells stay barred here. Freed, hold repair took the HB delay cells, 52 to 58 ps
# a stage at SS, and put up to 110 ps on a sample input whose slack only the top's view had.
set_dont_use $::env(ECO_DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

# EXTRACTED TIMING
# One set of extraction rules serves both corners.
proc extract_both {} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    read_spef -corner slow $::env(ECO_SPEF)
    read_spef -corner fast $::env(ECO_SPEF)
    # The port delays follow a register near the mean arrival, which is found only once the wires are known.
    read_sdc $::env(SDC_FILE)
}
extract_both
# SLICE CLOCK ALIGNMENT
# The clock tree stage sized the four cells that drive the slices' clock pins on the placement's wires, and
# the routed tree moved the slices by up to 5 ps against the top's registers. The cells take again the one
# size, of their own threshold, that brings the slices nearest their targets on the extracted wires, ahead
# of any repair. The four must then lie within the spread limit of each other at FF.
source $::env(PROJECT_DIR)/flow/heather_tdi/slice_offsets.tcl
set slices [lsort [lmap cell [get_cells -filter "ref_name == tdi_slice" *] { get_full_name $cell }]]
set slice_targets [dict create slow $::env(SLICE_CLOCK_TARGET_SS) fast $::env(SLICE_CLOCK_TARGET_FF)]

proc slice_offsets {slices} {
    set offsets {}
    foreach scene {slow fast} corner {SS FF} {
        foreach slice $slices {
            dict lappend offsets $scene [slice_offset $slice $::env(SLICE_VIEWS)/tdi_slice_$corner.lib \
                $::env(SLICE_CLOCK_$corner) $scene]
        }
    }
    return $offsets
}

proc alignment_error {offsets targets} {
    tcl::mathfunc::max {*}[concat {*}[lmap scene {slow fast} {
        lmap offset [dict get $offsets $scene] { expr {abs($offset - [dict get $targets $scene])} }
    }]]
}

set slice_drivers [lmap slice $slices {
    set net [[[$block findInst $slice] findITerm clk_core] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set driver
}]
set first_master [[[lindex $slice_drivers 0] getMaster] getName]
regexp {_ASAP7_75t_(\w+)$} $first_master -> threshold
set best [list [alignment_error [slice_offsets $slices] $slice_targets] $first_master]
foreach size {x4 x5 x6f x8 x10 x12 x12f x16f x24} {
    foreach driver $slice_drivers {
        $driver setDoNotTouch 0
        $driver swapMaster [[ord::get_db] findMaster BUF${size}_ASAP7_75t_$threshold]
    }
    set error [alignment_error [slice_offsets $slices] $slice_targets]
    if {$error < [lindex $best 0] - 0.5} { set best [list $error BUF${size}_ASAP7_75t_$threshold] }
}
foreach driver $slice_drivers {
    $driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    $driver setDoNotTouch 1
}
set realigned [expr {[lindex $best 1] ne $first_master}]
puts "eco: slice clock drivers $first_master, now [lindex $best 1]"

set offsets [slice_offsets $slices]
foreach scene {slow fast} corner {SS FF} {
    set values [dict get $offsets $scene]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts [format "eco: slice clock %s, registers %s ps from the top's, spread %.1f ps" $corner \
        [join [lmap offset $values { format %+.1f $offset }] { }] $spread]
}
if {$spread > $::env(SLICE_SPREAD_LIMIT)} {
    error [format "the slices' registers spread over %.1f ps at FF on the routed tree, more than %s ps" $spread \
        $::env(SLICE_SPREAD_LIMIT)]
}

set hold_before [sta::worst_slack_cmd min]
set setup_before [sta::worst_slack_cmd max]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]

# SETUP AND HOLD REPAIR
# Only what the extracted wires show is repaired here: setup first, where a path has less than the setup
# margin, then hold. The margins cover the move from these wires to sign-off's own extraction.
set setup_margin $::env(ECO_SETUP_MARGIN)
set margin $::env(ECO_HOLD_MARGIN)
if {!$realigned && $hold_before * 1e12 >= $margin && $setup_before * 1e12 >= $setup_margin} {
    puts "eco: no setup miss within $setup_margin ps and no hold miss within $margin ps, the database is kept as it is"
    exit 0
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# LINE STROBE HOLD
# The line strobe's input is put back into the middle of its window on the extracted wires, as the global
# route stage did on its own (grt_post.tcl); the port budgets there counted from another register. Only
# sizes change here, since a new buffer's nets would have no extracted wires.
source $::env(PROJECT_DIR)/flow/heather_tdi/line_strobe.tcl
center_line_strobe $setup_margin {} 0

if {$setup_before * 1e12 < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -verbose
}
# Hold repair leaves each path ECO_HOLD_SETUP_MARGIN of setup in the top's view. Flat timing counts the
# port budgets from the mean clock arrival of all registers, the slices' included, which lay up to 45 ps
# after the top's own registers at SS in revision A of commit 69ac04c; a sample input with 18 ps of setup
# here then had -12.2 ps in flat timing once hold buffers were on it. The slices now lie within 12 ps of
# the top's registers at SS (cts_post.tcl), and the margin keeps the rest.
if {[sta::worst_slack_cmd min] * 1e12 < $margin} {
    repair_timing -hold -hold_margin $margin -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) -verbose
}
detailed_placement
check_placement -verbose

# Nets of new, moved and resized cells lose their wires, and the router lays them again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1

set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_both
puts [format "eco: after, setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
write_db $::env(ECO_ODB)
