set min_routing_layer M2
set max_routing_layer M7
set die_width_step 12.288
set reserved_layer M7
set reserved_tracks 64
set max_utilization_pct 60
set macro_keepout 1.0
set channel_masters {fakeram_256x64}
set channel_limit 12
set orientations {
    fakeram_256x64 {R0 MY}
}
set side_band {20 40}
set pin_sides {
    samp* S
    pix_* E
    scan_* N
}
set scan_chains 0
set scan_stitched 0
set aspect_band {3.2 3.4}
set reference_height_share 0.92
set target_utilization_pct 52
set utilization_tolerance_pct 1.0
