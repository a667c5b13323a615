set core_period 10000.0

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
# Scan mode is on for the whole of this mode. scan_en is left free, so that its own paths to the scan
# enables are timed against the shift clock with the budget below; the functional paths through the
# scan muxes are then timed at the shift period too.
set_case_analysis 1 [get_ports scan_mode]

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
# The functional budgets stand in shift as well. At 100 MHz only their hold sides matter.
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
