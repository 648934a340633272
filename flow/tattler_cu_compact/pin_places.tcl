# Signal pins of the compact top

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# Find the spine from the placed partitions
set spine_west 0
set spine_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cu_simd"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] == 0} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
        set spine_east [expr {min($spine_east, [$box xMin])}]
    }
}

# Read the vertical pin layers' tracks
set grids {}
foreach name {M3 M5 M7} {
    set pattern [[$block findTrackGrid [$tech findLayer $name]] getGridPatternX 0]
    lassign $pattern origin count pitch
    lappend grids --grid $name:$origin:$pitch
}

# Read the M7 straps, which reach the die's edges and bar their tracks to pins
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
                continue
            }
            lappend straps [list [$wire xMin] [$wire xMax]]
        }
    }
}
set straps [lsort -unique -integer -index 0 $straps]
lassign [lindex $straps 0] first_left first_right
set strap_pitch [expr {[lindex $straps 1 0] - $first_left}]
set index 0
foreach strap $straps {
    if {[lindex $strap 0] - $first_left != $index * $strap_pitch} {
        error "pins: M7 straps are not evenly spaced at [lindex $strap 0]"
    }
    incr index
}
proc microns {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Place the north and south pins across the new spine in the released top's
# order, and keep the west pins
set places $::env(RESULTS_DIR)/compact_pin_places.tcl
puts [exec python3 $::env(COMPACT_PINS_SCRIPT) --places $::env(RELEASED_PIN_PLACES) \
    --old-spine {*}$::env(RELEASED_SPINE) --new-spine [microns $spine_west] [microns $spine_east] \
    --die-height [microns [[$block getDieArea] yMax]] {*}$grids \
    --straps [microns $first_left]:[microns $strap_pitch]:[microns [expr {$first_right - $first_left}]] \
    --out $places]
set ::env(PIN_PLACES) $places
source $::env(COMMON_PIN_PLACES)
