# Spare plan of the minimal top case
#
# Four of the six lattice points lie over the partitions, so they are skipped.

source [file join [file dirname [info script]] spare_mix.tcl]
set spare_grid {46.0 66.0}
set spare_lattice_skip {grid00 grid02 grid10 grid12}
set spare_dense {store {^u_store\.} 1}
set spare_tie_fanout 3
set spare_clock sclk
set spare_flop SDFHx1_ASAP7_75t_R
set spare_keep_out {refclk_logic}
set spare_port_edges {north south west}
set spare_port_band $::env(PORT_BAND)
