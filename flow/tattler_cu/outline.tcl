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
# M7. The VDD and VSS straps of pdn.tcl (0.12 um on M5 and 0.544 um on M7,
# a pair each 5.4 um on both) take the tracks that they cover and one more
# on each side.
set slots_per_micron 0.0
foreach {layer strap pitch} {M3 0 0 M5 0.12 5.4 M7 0.544 5.4} {
    set track [expr {double([[$tech findLayer $layer] getPitch]) / $micron}]
    set covered [expr {$pitch > 0 ? 2 * ($strap + 2 * $track) / $pitch : 0.0}]
    set slots_per_micron [expr {$slots_per_micron + (1 - $covered) / (2 * $track)}]
}
set pin_spine [expr {$south_pins / ($::env(PIN_SLOT_SHARE) * $slots_per_micron)}]

# Spine width for the staging macros. Side by side, they face each other
# across a channel of rows for the drain engine, and each stands off its
# partition by a gap in which the partition's M4 pins climb to M6 over the
# macro. Stacked, they stand in the middle of the spine with a strip of rows
# on each side for the partition's pins and the drain engine.
if {[info exists ::env(STAGING_STACK_ROWS)]} {
    set staging_spine [expr {$staging_width + 2 * ($::env(PARTITION_GAP) + $::env(STAGING_STACK_ROWS))}]
} else {
    set staging_spine [expr {2 * ($staging_width + $::env(PARTITION_GAP)) + $::env(STAGING_CHANNEL)}]
}

# Snap the spine to 2.16 um, the common step of rows, sites and M4 tracks.
# A level that sets SPINE_WIDTH takes that width, which the south cells and
# the tracks through the stack set (see the specification), and must still
# meet both needs above.
set step 2.16
set spine [expr {$step * ceil(max($pin_spine, $staging_spine) / $step - 1e-9)}]
if {[info exists ::env(SPINE_WIDTH)]} {
    set given [expr {$step * round($::env(SPINE_WIDTH) / $step)}]
    if {abs($given - $::env(SPINE_WIDTH)) > 1e-6} {
        error [format "spine width %s um is not a multiple of %.2f um" $::env(SPINE_WIDTH) $step]
    }
    if {$given < $spine - 1e-6} {
        error [format "spine width %.2f um is below the %.2f um that the pins and staging macros need" $given $spine]
    }
    set spine $given
}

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
set die_area [expr {$die_width * $die_height}]
if {[info exists ::env(DIE_AREA_MAX)] && $die_area > $::env(DIE_AREA_MAX)} {
    error [format "die area %.1f um2 is above the %.1f um2 target" $die_area $::env(DIE_AREA_MAX)]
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
append report [format "outline: channel %.3f um, die %.3f x %.3f um (%.1f um2), aspect %.3f\n" $channel $die_width \
    $die_height $die_area $aspect]
append report [format "outline: top cells %.1f um2 and macros %.1f um2 in %.1f um2 beside the partitions (%.1f%%)\n" \
    $cell_area $macro_area $free_area [expr {100 * ($cell_area + $macro_area) / $free_area}]]
puts -nonewline $report
set output [open $::env(REPORTS_DIR)/outline.txt w]
puts -nonewline $output $report
close $output
