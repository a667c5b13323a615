source $::env(PROJECT_DIR)/flow/scripts/corner_libs.tcl
set corner $::env(REPORT_CORNER)
read_corner_libraries $corner
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(SLICE_VIEWS)/tdi_slice_$corner.lib
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {$::env(PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef [file rootname $::env(REPORT_FILE)].spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The port delays follow a register near the mean arrival, which is found only once the wires are known.
read_sdc $::env(SDC_FILE)

set report $::env(REPORT_FILE)
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_design_area >> $report

# CLOCK ALIGNMENT
proc clock_arrival {pin {clock clk_core}} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r\\s+(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return NaN
}

source $::env(PROJECT_DIR)/flow/heather_tdi/slice_offsets.tcl
set register_mean [mean_clock_arrival clk_core]
set output [open $report a]
puts $output [format "clk_core registers: mean arrival %.1f ps" $register_mean]
set offsets {}
foreach slice [get_cells -filter "ref_name == tdi_slice" *] {
    set name [get_full_name $slice]
    set offset [slice_offset $name $::env(SLICE_VIEWS)/tdi_slice_$corner.lib $::env(SLICE_CLOCK_FILE)]
    lappend offsets $offset
    puts $output [format "%s: clock pin %.1f ps, registers %+.1f ps from the top's" $name [clock_arrival $name/clk_core] $offset]
}
puts $output [format "slices: spread %.1f ps" [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]]
foreach ram [get_cells -filter "ref_name == fakeram_256x64" *] {
    set arrival [clock_arrival [get_full_name $ram]/clk]
    puts $output [format "%s: clock pin %.1f ps, %.1f ps ahead of the registers" \
        [get_full_name $ram] $arrival [expr {$register_mean - $arrival}]]
}

# PORT REGISTERS
# Registers behind the ports that have a budget, against their own clock's mean arrival
set port_registers {}
foreach port [get_ports {line_strobe samp*}] {
    with_output_to_variable text {report_checks -from $port -format short -group_path_count 8 -endpoint_path_count 1}
    foreach {match name} [regexp -all -inline -line {^Endpoint: (\S+)} $text] { lappend port_registers $name }
}
foreach port [get_ports {pix_* status_*}] {
    with_output_to_variable text {report_checks -to $port -format short}
    foreach {match name} [regexp -all -inline -line {^Startpoint: (\S+)} $text] { lappend port_registers $name }
}
set port_registers [get_cells -quiet [lsort -unique $port_registers]]
foreach clock {clk_core clk_link} {
    set mean [mean_clock_arrival $clock]
    set worst 0.0
    set worst_pin ""
    foreach cell $port_registers {
        if {[get_property $cell is_macro] || ![llength [get_pins -quiet [get_full_name $cell]/CLK]]} continue
        set pin [get_full_name $cell]/CLK
        set arrival [clock_arrival $pin $clock]
        if {$arrival eq "NaN"} continue
        if {abs($arrival - $mean) > abs($worst)} {
            set worst [expr {$arrival - $mean}]
            set worst_pin $pin
        }
    }
    puts $output [format "%s port registers: farthest %+.1f ps from the mean (%s)" $clock $worst $worst_pin]
}
close $output
report_clock_skew >> $report

# WORST PATHS BY ENDPOINT GROUP
set registers [all_registers -edge_triggered]
set endpoint_groups [dict create \
    "register data" [get_pins -of_objects $registers -filter "name == D"] \
    "calibration RAM inputs" [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "direction == input"] \
    "slice inputs" [get_pins -of_objects [get_cells -filter "ref_name == tdi_slice" *] -filter "direction == input"] \
    "outputs" [all_outputs]]
dict for {group pins} $endpoint_groups {
    if {![llength $pins]} continue
    set output [open $report a]
    puts $output "== $group"
    close $output
    report_checks -path_delay max -to $pins -format end -group_path_count 1 >> $report
    report_checks -path_delay min -to $pins -format end -group_path_count 1 >> $report
}
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
