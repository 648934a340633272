# Regions and blockages of the compact top

source [file join [file dirname [info script]] .. tattler_cu regions.tcl]

# Find the spine and the bottom of the staging stack
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set spine_west 0
set spine_east [[$block getDieArea] xMax]
set stack_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        cu_simd {
            if {[$box xMin] == 0} {
                set spine_west [expr {max($spine_west, [$box xMax])}]
            } else {
                set spine_east [expr {min($spine_east, [$box xMin])}]
            }
        }
        fakeram7_64x256 {
            set stack_bottom [expr {min($stack_bottom, [$box yMin])}]
        }
    }
}

# Cap the cell density of the port band under the stack. The registers of
# the 1,079 south pins, their input buffers and the hold buffers of ld_data
# gather under the middle of the stack, where the pins' nets then overflowed
# the horizontal tracks at 97% density (run R27, second trial).
set band [list [expr {double($spine_west) / $micron}] [expr {double([[$block getCoreArea] yMin]) / $micron}] \
    [expr {double($spine_east) / $micron}] [expr {double($stack_bottom) / $micron - $::env(MACRO_ROWS_HALO_Y)}]]
create_blockage -region $band -max_density $::env(PORT_BAND_DENSITY)
puts [format "regions: port band %.3f %.3f to %.3f %.3f um at most %s%% cells" {*}$band $::env(PORT_BAND_DENSITY)]

# Keep cells off the pin edge of each staging macro. The routing cells on
# that edge lose half their tracks to the macro, and the macro's 520 pins
# and the wires past them overflowed them where cells stood against the
# halo (run R27, third trial). The blockage is soft, so that the legalizer
# still takes the end caps there and buffers may stand in it.
set keep [expr {round($::env(STAGING_PIN_KEEPOUT) * $micron)}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set x0 [expr {[$box xMin] - $halo - $keep}]
        set x1 [expr {[$box xMin] - $halo}]
    } else {
        set x0 [expr {[$box xMax] + $halo}]
        set x1 [expr {[$box xMax] + $halo + $keep}]
    }
    set region [list [expr {double($x0) / $micron}] [expr {double([$box yMin] - $halo) / $micron}] \
        [expr {double($x1) / $micron}] [expr {double([$box yMax] + $halo) / $micron}]]
    create_blockage -region $region -soft
    puts [format "regions: %s pin edge kept free from %.3f %.3f to %.3f %.3f um" [$inst getName] {*}$region]
}
