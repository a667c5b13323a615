# SCAN CHAINS
# The slices' sixteen chains pass through the slice ports as wired in the RTL. The top's own flops make
# three chains on clk_core and one on clk_link, at the north edge next to their ports.
set ::scan_chains {
    {clk_core scan_in[16] scan_out[16]}
    {clk_core scan_in[17] scan_out[17]}
    {clk_core scan_in[18] scan_out[18]}
    {clk_link scan_in[19] scan_out[19]}
}
set ::scan_chain_end_barred {*.meta$*}
set ::scan_port_buffer BUFx2_ASAP7_75t_R

source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# SPARE CELLS
# After the chains, so that no spare flop joins one
source $::env(PROJECT_DIR)/flow/heather_tdi/spares.tcl
