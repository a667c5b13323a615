source $::env(PROJECT_DIR)/flow/scripts/corner_libs.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
read_corner_libraries $corner
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(SLICE_VIEWS)/tdi_slice_$corner.lib
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set design [$block getName]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# The port delays follow a register near the mean arrival, which is found only once the wires are known.
read_sdc $::env(SDC_FILE)

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner ne "SS"} {
    exit
}

write_sdc -no_timestamp $view_dir/${design}_func.sdc

# PIN ORDER
# Each edge is listed from its south or west end, with the pin's layer and the centre of its shape.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list \
                N [expr {[$die yMax] - $y}] S [expr {$y - [$die yMin]}] \
                E [expr {[$die xMax] - $x}] W [expr {$x - [$die xMin]}]]
            set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
            set along [expr {$edge in {N S} ? $x : $y}]
            lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
        }
    }
}
set output [open $view_dir/${design}_pins.txt w]
puts $output "# edge order pin layer x_um y_um"
foreach edge {N E S W} {
    set order 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -exact -index 0 $pins $edge]] {
        lassign $pin edge along name layer x y
        puts $output [format "%s %d %s %s %.3f %.3f" $edge $order $name $layer \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr order
    }
}
close $output

# ABSTRACT
# The reserved M7 tracks belong to the chip, so their obstructions are removed from this session's copy of
# the database. Every used layer is closed over the die except M7, whose shapes the abstract gives exactly.
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef -bloat_occupied_layers $view_dir/${design}_closed.lef
write_abstract_lef -bloat_factor 0 $view_dir/${design}_shapes.lef
