# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set reserved_layer M7
set reserved_tracks 64
set die_width_step 12.288

# OUTLINE
set aspect_band {3.2 3.4}
set reference_height_share 0.92

# PLACEMENT
set max_utilization_pct 60
set macro_keepout 1.0
set channel_masters {tdi_slice}
set channel_limit 12

# MACROS
set orientations {
    tdi_slice {R0}
    fakeram_256x64 {R0 MY}
}
set pin_edges {fakeram_256x64 cal_*}

# PINS
# Side bands hold the east and west pins where revisions A and B overlap.
set side_band {166 208}
set pin_sides {
    samp* S
    line_strobe W
    clk_core W
    rst_core_n W
    pix_* E
    clk_link E
    rst_link_n E
    scan_* N
    status_* N
}

# SCAN
set scan_chains 20
set scan_stitched 1
