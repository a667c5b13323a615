set core_period 666.6
set link_period 1000.0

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
# Sign-off holds the scan controls by case analysis. The flow leaves them free so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional mode runs with both scan controls low.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # In the flow both controls are bounded by the 10 ns shift period rather than timed against either clock.
    # scan_en only switches at the shift clock, and scan_mode only with both resets held low afterwards.
    # scan_en keeps its hold check (input delays below), so that the flow repairs the hold that sign-off
    # times in the shift mode.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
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

# scan_en launches from the shift clocks of both chains' domains. Its setup is bounded above.
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$link_outside -min 0 -add_delay [get_ports scan_en]

# RESETS
# Each reset pin is asynchronous and is taken by a two-stage synchronizer of its own domain. Its wire is
# bounded to one core cycle, and hold is dropped. A zero input delay on the synchronizer's own clock gives
# the path a launch, without which the bound leaves the first stages unconstrained in the flow's timer.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_link [get_ports rst_link_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]

# CLOCK CROSSINGS
# clk_core and clk_link have no phase relation. The link FIFO's Gray pointers, its data words and the reset
# handshakes cross through synchronizers, so every crossing is bounded to one core cycle to keep the Gray bits
# within one capture edge of each other, and hold is not checked across.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
