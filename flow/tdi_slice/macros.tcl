set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

# COLUMNS
# Nine columns of four register files, one column a bank: long banks 0 to 3 in columns 0 to 3, the short
# bank in column 4 and long banks 4 to 7 in columns 5 to 8. A column in MY has its pins on the east side, and
# one in R0 on the west, so that pairs face each other across a logic channel and turn their backs to the
# next pair. No channel may be narrower than 18 um, because rows under 14 um between the 2 um row halos
# get no taps. The slice is as wide as nine columns and five such channels.
set macro_width 8.36
set macro_height 33.6
set channel 18.0
set orientation {MY R0 MY R0 R0 MY R0 MY R0}

# Columns that turn their backs to each other abut exactly, since a sliver between their obstructions
# breaks the corner spacing rule. A column after a channel moves east until its 24 nm pins start 20 nm
# past an M5 track (pitch 48 nm, offset 12 nm), clear of the tracks on both sides. The router's access
# straight down onto a pin that an M5 track crosses left spacing markers against the next pins and the
# macro's own M4 rails, and at 16 nm some still remained. The pins of an MY column stand 8.336 um east of
# its origin, so an MY column abutting an R0 one starts 12 nm past a track.
set gap_before [list 0.0 $channel abut $channel $channel abut $channel abut $channel]
set column_x {}
set x 0.0
foreach gap $gap_before side $orientation {
    if {$gap ne "abut"} {
        set x [expr {$x + $gap}]
        set pin_x [expr {$side eq "MY" ? $x + 8.336 : $x}]
        set past_track [expr {fmod($pin_x - 0.012, 0.048)}]
        if {abs($past_track - 0.020) > 1e-6} {
            set x [expr {$x + fmod(0.068 - $past_track, 0.048)}]
        }
        set x [expr {round($x * 1000) / 1000.0}]
    }
    lappend column_x $x
    set x [expr {$x + $macro_width}]
}
if {$x > $die_width + 1e-6} {
    error "the columns end at [format %.3f $x] um, beyond the [format %.3f $die_width] um die"
}

# The south band below the columns holds the input registers. Its height is a multiple of 2.16 um, so
# that each macro stands on a row edge and its M4 pins on the M4 tracks. Both revisions keep it.
set south_band 8.64

# PLACEMENT BY PORT
# Port p (0 to 15) belongs to long bank p/2, ports 16 and 17 to the short bank. Within a column the macros
# stand in the order of port and macro select from the south edge up.
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set name [$inst getName]
    if {![regexp {g_port\\?\[(\d+)\\?\]\.u_port\.g_macro\\?\[(\d+)\\?\]} $name -> port select]} {
        error "register file $name does not belong to a sum port"
    }
    if {$port < 16} {
        set bank [expr {$port / 2}]
        set column [expr {$bank < 4 ? $bank : $bank + 1}]
    } else {
        set column 4
    }
    set row [expr {2 * ($port % 2) + $select}]
    set y [expr {$south_band + $row * $macro_height}]
    place_macro -macro_name $name -location [list [lindex $column_x $column] $y] \
        -orientation [lindex $orientation $column] -exact
    incr placed
}

if {$placed != 36} {
    error "found $placed register files, expected 36"
}

# WRITE MASKS
# The register files write whole words, so all 64 write mask pins of each are tied high. The floorplan gives
# every tied pin a tie cell of its own, 2,304 cells (100 um2) beside the pin edges; one tie cell for each
# register file drives its 64 pins instead. Placement's repair splits a tie net of that size again unless
# the net is held.
set register_files [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set inst
}]
set removed 0
foreach macro $register_files {
    set shared ""
    foreach iterm [$macro getITerms] {
        if {![string match wmask_in* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        set drivers [lmap pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            $pin getInst
        }]
        if {[llength $drivers] != 1 || ![string match TIEHI* [[[lindex $drivers 0] getMaster] getName]]} {
            error "write mask pin [$macro getName]/[[$iterm getMTerm] getName] is not driven by a tie cell alone"
        }
        if {$shared eq ""} {
            set shared $net
            continue
        }
        if {$net eq $shared} continue
        $iterm disconnect
        $iterm connect $shared
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy [lindex $drivers 0]
            odb::dbNet_destroy $net
            incr removed
        }
    }
    $shared setDoNotTouch 1
}
puts "write masks: [llength $register_files] tie cells drive the write mask pins, $removed removed"
