lassign $argv top sdc out_dir
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# LIBRARIES
# The first library sets the time unit (ps), so the macro views, some of them in ns, come last.
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : {}}]
foreach lib $macro_libs {
    read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [expr {[info exists ::env(SYNTH_MACRO_LEFS)] ? $::env(SYNTH_MACRO_LEFS) : {}}]
foreach lef $macro_lefs {
    read_lef $lef
}
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, so the flops stay on DFFHQN, which the layout swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top -include rtl $sources
read_sdc -read_dir /opt/signoff $sdc

# The layout swaps every flop for a scan flop with a slower setup, so synthesis aims at a late cell
# derate of 1.15 in place of the constraints' 1.05. On one RTL, 1.10 left the placed slice 39 ps short
# and 1.15 only 10 ps.
set_timing_derate -late 1.15 -cell_delay

# BUILD
file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/synth_stat.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
