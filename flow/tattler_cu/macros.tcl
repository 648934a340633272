# Partition and memory placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc place {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    report_place $inst $orient
}

# The partitions meet the die's edges beyond the rows, where the macro
# placer refuses them, so they are set in the database
proc place_partition {inst x y orient} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    report_place $inst $orient
}

proc report_place {inst orient} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "macro: %s at %.3f %.3f to %.3f %.3f %s" [$inst getName] \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}] $orient]
}

# Find the partitions and memories, in name order
set partitions [instances_of $block cu_simd]
set staging [instances_of $block fakeram7_64x256]
set opbuffer [instances_of $block fakeram7_128x64]
if {[llength $partitions] != 4 || [llength $staging] != 2 || [llength $opbuffer] != 2} {
    error "expected 4 partitions, 2 staging and 2 op buffer macros"
}

# The spine lies between the partition columns, which meet the die's edges.
# North partitions sit as high as the rows allow on the common step of M4 and
# M6 tracks (0.192 um), so that their pins stay on the top's tracks.
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $micron}]
set partition_height [expr {double([$partition_master getHeight]) / $micron}]
set spine_west $partition_width
set spine_east [expr {$die_width - $partition_width}]
set north_y [expr {0.192 * floor(($die_height - $partition_height) / 0.192 + 1e-6)}]
if {$north_y - $partition_height > 12.0} {
    error "the channel between north and south partitions is above 12 um"
}

# Place SIMDs 0 and 1 in the west column and 2 and 3 in the east, even ones
# north. Op buffer macro 0 holds the waves of SIMDs 0 and 1 and stands on the
# west side. East partitions are mirrored, so every partition's pins face the
# spine.
foreach inst $partitions index {0 1 2 3} {
    set east [expr {$index >= 2}]
    set x [expr {$east ? $spine_east : 0}]
    set y [expr {$index % 2 == 0 ? $north_y : 0}]
    place_partition $inst $x $y [expr {$east ? "MY" : "R0"}]
}

# Memory pins lie on the left edge. Place each pair facing across the spine,
# the west one mirrored, clear of the partitions by PARTITION_GAP. Rows and M4
# tracks repeat every 2.16 um in y, and sites every 0.054 um in x.
set west_x [expr {0.054 * ceil(($spine_west + $::env(PARTITION_GAP)) / 0.054 - 1e-6)}]
set east_x [expr {$spine_east - $::env(PARTITION_GAP)}]
proc face_across {pair y west_x east_x} {
    lassign $pair west east
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([[$east getMaster] getWidth]) / $micron}]
    place $west $west_x $y MY
    place $east [expr {0.054 * floor(($east_x - $width) / 0.054 + 1e-6)}] $y R0
}

# Load staging at the south end, above the band of port registers
set step 2.16
set staging_y [expr {$step * ceil($::env(PORT_BAND) / $step - 1e-6)}]
if {![info exists ::env(STAGING_STACK_ROWS)]} {
    face_across $staging $staging_y $west_x $east_x
} else {
    # Stacked in the middle of the spine, so that both south partitions keep
    # their whole spine edge free of macro: their sclk, lw_* and sd_* pins lie
    # at the same height on both sides. The lower half of the row faces west
    # and the upper half east, and each stands STAGING_STACK_SHIFT off the
    # middle away from its pins, since its 520 pins need more of their strip
    # than the partition's pins need of the other.
    lassign $staging upper lower
    set staging_master [[lindex $staging 0] getMaster]
    set staging_width [expr {double([$staging_master getWidth]) / $micron}]
    set staging_height [expr {double([$staging_master getHeight]) / $micron}]
    set stack_x [expr {0.054 * round(($spine_west + $spine_east - $staging_width) / 2 / 0.054)}]
    set upper_y [expr {$step * ceil(($staging_y + $staging_height + $::env(STAGING_STACK_GAP)) / $step - 1e-6)}]
    place $lower [expr {$stack_x + $::env(STAGING_STACK_SHIFT)}] $staging_y R0
    place $upper [expr {$stack_x - $::env(STAGING_STACK_SHIFT)}] $upper_y MY
}

# Op buffer at the north end, below the band of dispatch and completion registers
set opbuffer_height [expr {double([[[lindex $opbuffer 0] getMaster] getHeight]) / $micron}]
set opbuffer_y [expr {$step * floor(($die_height - $::env(PORT_BAND) - $opbuffer_height) / $step + 1e-6)}]
face_across $opbuffer $opbuffer_y $west_x $east_x
