set core_period 666.6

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
    # scan_en switches only around shift, which runs at 100 MHz, so its paths get 15 periods (10 ns) for setup
    # and keep their hold check. Timed at the functional period, its tree to the 10,629 SE pins took 1,274
    # buffers.
    set_multicycle_path -setup 15 -from [get_ports scan_en]
    set_multicycle_path -hold 14 -from [get_ports scan_en]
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

# PORT BUDGETS
# The budgets come from flat timing of release 2.0's layouts at 666.6 ps: the top's measured share of each
# path and the slices' clock offset against the top's registers. Where both levels had room, the maximum
# splits it between them. On hdr_valid, cal_req_valid, pix_data and the scan ports they did not add up, so
# the top gets what the slice's own paths meet.

# SENSOR INTERFACE (SOUTH)
# The sensor takes 300 ps and the top 90 ps. The minimum stays at 0, so the top keeps its own hold padding:
# each ps of that padding here would cost the sample paths over 2 ps of setup at SS.
set_input_delay {*}$outside -max 390 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# TOP BAND (NORTH)
# Line timing and reset
set_input_delay {*}$outside -max 225 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$outside -max 390 [get_ports line_index*]
set_input_delay {*}$outside -min 0 [get_ports line_index*]
set_input_delay {*}$outside -max 370 [get_ports line_start]
set_input_delay {*}$outside -min 0 [get_ports line_start]

# Decoder channel
set_input_delay {*}$outside -max 300 [get_ports cfg_opcode*]
set_input_delay {*}$outside -min 0 [get_ports cfg_opcode*]
set_input_delay {*}$outside -max 375 [get_ports cfg_payload*]
set_input_delay {*}$outside -min 0 [get_ports cfg_payload*]
set_input_delay {*}$outside -max 300 [get_ports cfg_valid]
set_input_delay {*}$outside -min 0 [get_ports cfg_valid]
set_output_delay {*}$outside -max 295 [get_ports hdr_packet*]
set_output_delay {*}$outside -min 0 [get_ports hdr_packet*]
set_output_delay {*}$outside -max 495 [get_ports hdr_valid]
set_output_delay {*}$outside -min 0 [get_ports hdr_valid]

# Calibration
set_input_delay {*}$outside -max 300 [get_ports cal_rsp_data*]
set_input_delay {*}$outside -min 0 [get_ports cal_rsp_data*]
set_output_delay {*}$outside -max 355 [get_ports cal_req_address*]
set_output_delay {*}$outside -min 0 [get_ports cal_req_address*]
set_output_delay {*}$outside -max 495 [get_ports cal_req_valid]
set_output_delay {*}$outside -min 0 [get_ports cal_req_valid]

# Pixel stream
set_output_delay {*}$outside -max 395 [get_ports pix_data*]
set_output_delay {*}$outside -min -30 [get_ports pix_data*]
set_output_delay {*}$outside -max 320 [get_ports pix_sol]
set_output_delay {*}$outside -min 0 [get_ports pix_sol]
set_output_delay {*}$outside -max 290 [get_ports pix_valid]
set_output_delay {*}$outside -min 0 [get_ports pix_valid]

# Status
set_output_delay {*}$outside -max 380 [get_ports status_count_error]
set_output_delay {*}$outside -min 0 [get_ports status_count_error]
set_output_delay {*}$outside -max 370 [get_ports status_line_error]
set_output_delay {*}$outside -min -15 [get_ports status_line_error]

# Scan
set_input_delay {*}$outside -max 250 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max 410 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 425 [get_ports scan_out*]
set_output_delay {*}$outside -min -10 [get_ports scan_out*]
