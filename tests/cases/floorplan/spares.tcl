# Spare plan of the minimal partition case

source [file join [file dirname [info script]] spare_mix.tcl]
set spare_grid {29.0 46.0}
set spare_dense {coll {^u_collector} 1}
set spare_tie_fanout 3
set spare_clock sclk
set spare_flop SDFHx1_ASAP7_75t_R
set spare_keep_out {}
set spare_port_edges {east}
set spare_port_band 5.4
