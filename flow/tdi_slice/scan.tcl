# Ahead of the chains, which are ordered by location
source $::env(PROJECT_DIR)/flow/tdi_slice/port_registers.tcl

# SCAN CHAINS
# The slice has one clock and no synchronizer, so its four chains share out every flop.
set ::scan_chains {
    {clk_core scan_in[0] scan_out[0]}
    {clk_core scan_in[1] scan_out[1]}
    {clk_core scan_in[2] scan_out[2]}
    {clk_core scan_in[3] scan_out[3]}
}
set ::scan_chain_end_barred {}
set ::scan_port_buffer BUFx2_ASAP7_75t_R

source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# SPARE CELLS
# After the chains, so that no spare flop joins one
source $::env(PROJECT_DIR)/flow/tdi_slice/spares.tcl
