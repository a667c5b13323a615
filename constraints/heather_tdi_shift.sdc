set core_period 10000.0
set link_period 10000.0

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_link -period $link_period [get_ports clk_link]

set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_link]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_link}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The calibration RAM has a typical view only, so it takes twice the common derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# SCAN CONTROL
# Sign-off holds scan_mode high by case analysis. scan_en stays free in both, and is timed against the
# shift clocks below.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # scan_mode only changes with both resets held low afterwards.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_mode]
    set_false_path -hold -from [get_ports scan_mode]
}

# DRIVERS AND LOADS
set clock_ports [get_ports {clk_core clk_link}]
set data_inputs [get_ports {samp* line_strobe rst_core_n rst_link_n scan_en scan_mode scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 $data_inputs
set_load 6 [get_ports pix_*]
set_load 4 [get_ports {status_* scan_out*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set link_outside [at_mean_arrival clk_link]

# SENSOR INTERFACE
set_input_delay {*}$core_outside -max 300 [get_ports samp*]
set_input_delay {*}$core_outside -min 0 [get_ports samp*]

# TIMING GENERATOR
set_input_delay {*}$core_outside -max 410 [get_ports line_strobe]
set_input_delay {*}$core_outside -min 0 [get_ports line_strobe]

# PIXEL LINK
set_output_delay {*}$link_outside -max 450 [get_ports pix_*]
set_output_delay {*}$link_outside -min 0 [get_ports pix_*]

# STATUS
# The status bits are sticky and read by the chip's control logic, which gets half a core cycle.
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports status_*]
set_output_delay {*}$core_outside -min 0 [get_ports status_*]

# SCAN
# Scan pins get 30% of their clock's period outside the block.
# Chains 0 to 18 shift on clk_core and chain 19 on clk_link.
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_chain_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_chain_inputs
set_input_delay {*}$core_outside -min 0 $core_chain_inputs
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set_input_delay {*}$link_outside -max [expr {0.3 * $link_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$link_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$link_outside -max [expr {0.3 * $link_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$link_outside -min 0 [get_ports {scan_out[19]}]

# scan_en reaches the scan enables of both chains' domains, so it is timed against both shift clocks.
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$link_outside -max [expr {0.3 * $link_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$link_outside -min 0 -add_delay [get_ports scan_en]

# RESETS
# Under scan_mode the reset pins bypass their synchronizers and are held steady by the tester through the shift.
# Bound them to one cycle and drop hold, as in functional mode, with the same launch.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_link [get_ports rst_link_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]

# CLOCK CROSSINGS
# The two chains' clocks stay unrelated in shift. Crossings keep their functional-mode treatment at the shift period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
