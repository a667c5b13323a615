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
# Both stages of every two-stage synchronizer stay plain flops and off the chains, so that no scan mux
# sits in front of a metastable stage and no chain starts or ends on one.
set synchronizer_stage {\.(meta|stable)\$}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    if {[regexp $synchronizer_stage $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan flop SDFHx${drive}_ASAP7_75t_$vt for $name"
    }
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
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept plain"

# The link FIFO and the two reset synchronizers hold 15 synchronizers.
if {$kept != 30 || $plain != $kept} {
    error "scan swap: expected 30 plain synchronizer flops, found $kept by name and $plain in all"
}
