source $::env(PROJECT_DIR)/flow/scripts/corner_libs.tcl
set corner $::env(SLICE_CLOCK_CORNER)
read_corner_libraries $corner
foreach lef $::env(SLICE_CLOCK_LEFS) {
    read_lef $lef
}
read_verilog $::env(SLICE_NETLIST)
link_design tdi_slice
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
read_spef $::env(SLICE_SPEF)

# The slice's registers' mean clock arrival behind its clock pin, with no slew at the pin, as its views are
# written. The views give only the latest register (max_clock_tree_path).
set mean [mean_clock_arrival clk_core]
if {$mean <= 0} {
    error "no clk_core register arrival in $::env(SLICE_NETLIST)"
}
set output [open $::env(SLICE_CLOCK_FILE) w]
puts $output [format "%s %.2f" $corner $mean]
close $output
puts [format "slice registers: mean clock arrival %.2f ps behind the clock pin at %s" $mean $corner]
