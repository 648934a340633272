# Top outline from the partition's size

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# Find the partitions and the macros of the top
set partitions {}
set staging {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    switch [$master getName] {
        cu_simd {
            lappend partitions $inst
            continue
        }
        fakeram7_64x256 {
            lappend staging $inst
        }
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $partitions] != 4 || [llength $staging] != 2} {
    error "expected 4 partitions and 2 staging macros, found [llength $partitions] and [llength $staging]"
}
set partition [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition getWidth]) / $micron}]
set partition_height [expr {double([$partition getHeight]) / $micron}]
set staging_width [expr {double([[[lindex $staging 0] getMaster] getWidth]) / $micron}]

# Count the load and store pins of the south edge
set south_pins 0
foreach port [$block getBTerms] {
    if {[string match ld_* [$port getName]] || [string match st_* [$port getName]]} {
        incr south_pins
    }
}

# Spine width for the south pins. Pins stand two tracks apart on M3, M5 and
# M7. The VDD and VSS straps of pdn.tcl (0.12 um each 5.4 um on M5, 0.544 um
# each 10.8 um on M7) take the tracks that they cover and one more on each side.
set slots_per_micron 0.0
foreach {layer strap pitch} {M3 0 0 M5 0.12 5.4 M7 0.544 10.8} {
    set track [expr {double([[$tech findLayer $layer] getPitch]) / $micron}]
    set covered [expr {$pitch > 0 ? 2 * ($strap + 2 * $track) / $pitch : 0.0}]
    set slots_per_micron [expr {$slots_per_micron + (1 - $covered) / (2 * $track)}]
}
set pin_spine [expr {$south_pins / ($::env(PIN_SLOT_SHARE) * $slots_per_micron)}]

# Spine width for the staging macros. They face each other across a channel
# of rows for the drain engine, and each stands off its partition by a gap in
# which the partition's M4 pins climb to M6 over the macro.
set staging_spine [expr {2 * ($staging_width + $::env(PARTITION_GAP)) + $::env(STAGING_CHANNEL)}]

# Snap the spine to 2.16 um, the common step of rows, sites and M4 tracks
set step 2.16
set spine [expr {$step * ceil(max($pin_spine, $staging_spine) / $step - 1e-9)}]

# Rows come in steps of 0.27 um, and the north partitions sit as high as the
# rows allow on the common step of M4 and M6 tracks (0.192 um), so that their
# pins stay on the top's tracks
set track_step 0.192
set north_y [expr {$track_step * ceil(($partition_height + $::env(NORTH_SOUTH_CHANNEL)) / $track_step - 1e-9)}]
set die_height [expr {0.27 * ceil(($north_y + $partition_height) / 0.27 - 1e-9)}]
set north_y [expr {$track_step * floor(($die_height - $partition_height) / $track_step + 1e-9)}]
set channel [expr {$north_y - $partition_height}]
if {$channel > 12.0} {
    error [format "the channel between north and south partitions is %.3f um, above 12 um" $channel]
}

# Die size
set die_width [format %.3f [expr {2 * $partition_width + $spine}]]
set die_height [format %.3f $die_height]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$aspect > 1.3} {
    error [format "aspect ratio %.2f is above 1.3" $aspect]
}
# Outline, with the rows one row inside the north and south edges. A row on
# the die edge puts its rail's outer half, its cells' gate and contact shapes
# and the grid's vias past the die, where the neighbouring block abuts. The
# partitions still meet the die's edges.
set row_inset 0.27
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 $row_inset $die_width [format %.3f [expr {$die_height - $row_inset}]]]

# Report the derivation
set free_area [expr {$die_width * $die_height - 4 * $partition_width * $partition_height}]
set report [format "outline: partition %.2f x %.2f um, %d south pins\n" $partition_width $partition_height $south_pins]
append report [format "outline: spine %.2f um (south pins need %.2f um at %.0f%% of %.1f slots/um, staging macros %.2f um)\n" \
    $spine $pin_spine [expr {100 * $::env(PIN_SLOT_SHARE)}] $slots_per_micron $staging_spine]
append report [format "outline: channel %.3f um, die %.3f x %.3f um, aspect %.3f\n" $channel $die_width $die_height $aspect]
append report [format "outline: top cells %.1f um2 and macros %.1f um2 in %.1f um2 beside the partitions (%.1f%%)\n" \
    $cell_area $macro_area $free_area [expr {100 * ($cell_area + $macro_area) / $free_area}]]
puts -nonewline $report
set output [open $::env(REPORTS_DIR)/outline.txt w]
puts -nonewline $output $report
close $output
