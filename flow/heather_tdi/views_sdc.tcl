source $::env(PROJECT_DIR)/flow/scripts/corner_libs.tcl
read_corner_libraries SS
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(VIEW_SDC)
