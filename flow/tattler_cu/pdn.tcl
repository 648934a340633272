# Top power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 with straps on M5 and M6 serve the spine and the
# channels. Straps on M7 to M9 run the length of the die, and those on M9 are the
# top's supply pins. The M7 straps run out to the die's edge, so that the pin
# placer leaves their tracks free. The grid carries M8 and M9 out to the
# outer edge of the last rail, half a rail past the core, so the rows stand
# one row inside the die (outline.tcl) and those straps end inside it.
#
# M7 to M9 run at a pitch of 5.4 um. Each partition's current enters its
# own M6 straps, and at an M7 pitch of 10.8 um it ran up to 7.2 um along
# them before it reached a V6 array, which used most of the top's 1% share.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# The grid counts the offsets of horizontal straps from the core, which
# starts a row above the die's edge. Keep M6 and M8 where they stand on the
# die, so that the pins and the partitions see the same grid.
set block [ord::get_db_block]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / [$block getDbUnitsPerMicron]}]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {0.513 - $core_bottom}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 1.2 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset [expr {2.0 - $core_bottom}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the V6 and V8 cuts wider than pdngen's default arrays, which break
# the spacing rules of the kit's deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 straps are supply pins, joined from the M7 straps above
define_pdn_grid -name partition -voltage_domains CORE -macro -cells cu_simd -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Memories: their supply pins run on M4, so M5 straps cross each macro and
# carry it up to the M6 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram7_64x256} \
    -halo {0.54 0.54 0.54 0.54} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
