source [file dirname [info script]]/corner_libs.tcl
set corner $::env(VIEW_CORNER)
read_corner_libraries $corner
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner reads the same resistance and capacitance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# TIMING VIEW
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib

# ABSTRACT
# Two abstracts, one with every used layer closed over the die and one with the exact shapes. The edges
# of the first are opened later from the second.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${design}_closed.lef
    write_abstract_lef -bloat_factor 0 $::env(VIEW_DIR)/${design}_shapes.lef
}
