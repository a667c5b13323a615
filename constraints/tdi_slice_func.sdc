set core_period 740.7

# CLOCK
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it takes twice the common derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# SCAN CONTROL
# Sign-off holds scan off in functional mode. The flow leaves both controls free, so that shift paths
# get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Scan shift is off in functional mode.
    set_case_analysis 0 [get_ports scan_en]
    # Scan mode is off in functional mode.
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # scan_mode changes only in the exit sequence, ahead of a reset of both domains, so its paths need not
    # meet the functional period. Without this the register files' clock gates, clocked early, fail on it.
    set_false_path -setup -from [get_ports scan_mode]
}

# DRIVERS AND LOADS
set south_inputs [get_ports samp_*]
set north_inputs [get_ports {rst_core_n line_* cfg_* cal_rsp_* scan_en scan_mode scan_in*}]
set north_outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $south_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $north_inputs
set_load 4 $north_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# SENSOR INTERFACE (SOUTH)
# The top gives the sensor 300 ps and keeps 80 ps for its port buffer, the wire up to our south edge and
# the clock alignment between the levels. Our input registers (E0) therefore see the samples 380 ps after
# the edge.
set_input_delay {*}$outside -max 380 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# TOP BAND (NORTH)
# North ports run register to register with the top, whose registers sit in its band within about 100 um
# of our north edge. Clock-to-output, that wire and one buffer take about 150 ps at SS, and the top gets
# 250 ps each way. The rest is ours, because line_start and line_index cross our whole height to the
# steering band.
set_input_delay {*}$outside -max 250 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 250 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
