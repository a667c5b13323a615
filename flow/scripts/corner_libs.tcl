# Standard cells of the three thresholds and the register file's typical view, for one corner (SS, TT or FF).
proc read_corner_libraries {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty $lib_dir/fakeregfile_128x64.lib
}
