# Spare plan of the partition
#
# About 1% of the partition's synthesized cells in groups of the mix of
# spare_mix.tcl: a lattice over the core, where it finds free rows, and two
# extra groups each over the sequencer and the collectors, where most of
# its control logic lies.

source [file join [file dirname [info script]] spare_mix.tcl]
set spare_grid {44.0 37.0}
set spare_lattice_skip {}
set spare_dense {seq {^u_sequencer\.} 2 coll {^u_collector} 2}
# The SDC sets no fanout limit and the library none on the tie cells
set spare_tie_fanout 12
set spare_clock sclk
# The spare flops take the gated clock, as every register of the partition
# does. On the ungated branch the tree built them a delay line of a dozen
# buffers from the clock pin that ran in idle (0.1 mW a partition, R23).
set spare_clock_gate u_clock_gate.u_icg
set spare_flop SDFHx1_ASAP7_75t_R
set spare_keep_out {}
# Port buffers stand within this band of the pins on the east edge
set spare_port_edges {east}
set spare_port_band 5.4
