# MASK BITS
# The top's calibration registers drive cal_rsp_data[26] and [58]. At FF the slices' registers are clocked
# up to 38.4 ps after the top's (u_slice3 of revision A), and clock-to-output and wire take at least 25 ps
# of that back, so these two pins get a minimum input delay of -20 ps: the offset less 25 ps, with the
# top's 5 ps target and 2 ps to spare. Their hold is then repaired inside the slice.
set mask_outside [at_mean_arrival clk_core]
set_input_delay {*}$mask_outside -min -20 [get_ports {cal_rsp_data[26] cal_rsp_data[58]}]
