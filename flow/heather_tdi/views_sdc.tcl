source $::env(PROJECT_DIR)/flow/scripts/corner_libs.tcl
read_corner_libraries SS
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(SLICE_VIEWS)/tdi_slice_SS.lib
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(VIEW_SDC)
