set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "the design has no scan_en port"
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

# SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold, under the same name. SI stays open
# until the chains are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan flop SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
        incr plain
    }
}
puts "scan swap: $swapped flops swapped, $plain sequential cells left without scan"
if {$plain > 0} {
    error "scan swap left $plain sequential cells without a scan twin"
}
