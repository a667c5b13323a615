# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# PLACEMENT
# One slice serves both revisions, so it meets revision A's target and revision B's bound at once. The
# target holds on the routed slice, and the core stops two rows short of the north and south edges.
set max_utilization_pct 64
set target_utilization_pct 52
set utilization_tolerance_pct 1.0
set macro_keepout 2.0

# MACROS
set orientations {
    fakeregfile_128x64 {R0 MY}
}

# PINS
set pin_sides {
    samp_* S
    clk_core N
    rst_core_n N
    line_* N
    hdr_* N
    cfg_* N
    cal_* N
    pix_* N
    status_* N
    scan_* N
}

# SCAN
set scan_chains 4
set scan_stitched 0
