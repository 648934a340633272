# Spare plan of the compact top
#
# About 1.5% of the top's synthesized cells in groups of the mix of
# spare_mix.tcl: a lattice over the core, which finds free rows in the
# spine and channels, and extra groups over each SIMD's issue logic, over
# the scoreboards and over the clock control. The lattice is 40 um wide, so
# that two of its columns still fall in the narrower spine and the points
# inside the partitions are those of the released top.

source [file join [file dirname [info script]] spare_mix.tcl]
set spare_grid {40.0 48.0}
# Lattice points inside the partitions, and the two in the narrow strip
# beside the lower staging macro, which has no room for a group
set spare_lattice_skip {
    grid00 grid01 grid04 grid05 grid10 grid11 grid14 grid15
    grid30 grid31 grid34 grid35 grid40 grid41 grid44 grid45
    grid03 grid13
}
set spare_dense {
    issue {^g_issue\\?\[[0-3]\\?\]\.u_issue\.(alloc|cand|last|issued)} 4
    score {^g_issue\\?\[[0-3]\\?\]\.u_issue\.pending} 2
    clock {^u_clock_control\.} 1
}
# The SDC sets no fanout limit and the library none on the tie cells
set spare_tie_fanout 12
set spare_clock sclk
set spare_flop SDFHx1_ASAP7_75t_R
# The refclk registers' region, and the port band of the pin edges
set spare_keep_out {refclk_logic}
set spare_port_edges {north south west}
set spare_port_band $::env(PORT_BAND)
