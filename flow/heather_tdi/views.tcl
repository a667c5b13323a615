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
