source [file dirname [info script]]/corner_libs.tcl
read_corner_libraries $::env(REPORT_CORNER)
read_db $::env(ODB_FILE)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT_FILE)
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_design_area >> $report

# WORST SETUP BY ENDPOINT GROUP
# Scan enables are timed at the functional period in the flow only, so they are kept apart from the
# functional endpoints.
set registers [all_registers -edge_triggered]
set endpoint_groups [dict create \
    "register data" [get_pins -of_objects $registers -filter "name == D"] \
    "scan enable" [get_pins -of_objects $registers -filter "name == SE"] \
    "register file inputs" [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "direction == input"] \
    "clock gate enables" [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"] \
    "outputs" [all_outputs]]
dict for {group pins} $endpoint_groups {
    set output [open $report a]
    puts $output "== $group"
    close $output
    report_checks -path_delay max -to $pins -format end -group_path_count 1 >> $report
}
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report

# UTILIZATION
# Standard cells, taps and buffers included, over the core less the macros.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set output [open $report a]
puts $output [format "core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $cell_area $macro_area $utilization]
close $output
