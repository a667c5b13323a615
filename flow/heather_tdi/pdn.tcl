add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set group_width 12.288

# TOP GRID
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# Two M7 pairs of 0.64 um, the widest that the M7 rules allow, stand in the free two thirds of each 12.288 um
# group, from 5.4 and 7.4 um past the group's west edge, so the outer strap ends 0.25 um short of the next
# group's reserved tracks. With one pair of 0.544 um the slices' lowest M6 straps, 50 um from the nearest VSS
# bump, read 2.68% of drop in the early analysis, because each M7 crossing fed 12.3 um of 0.288 um M6 pin,
# and two such pairs still left sign-off's VDD drop at 2.29% against 2.25%. Offsets count from the core
# edge, so the die-to-core margin is taken off.
foreach offset {5.4 7.4} {
    add_pdn_stripe -grid top -layer M7 -width 0.64 -spacing 3.36 -pitch $group_width \
        -offset [expr {$offset - $core_x0}]
}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.072 -pitch [expr {$group_width / 2}] \
    -offset [expr {2.0 - $core_x0}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# M6 supply pins under the M7 pairs
define_pdn_grid -macro -cells tdi_slice -name slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# CALIBRATION RAMS
define_pdn_grid -macro -cells fakeram_256x64 -name ram -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid ram -layers {M4 M5}
