# Partition synthesis

# Gate the clocks of the registers whose enable is mostly low in the
# sustained workload, by that enable. The power breakdown of release 1.3
# shows their clock pins taking several times the power of their data:
# the load queue, the bank registers, the sequencer, the writeback stage,
# the collectors and the integer unit. The lane result and FMA stages load
# on nearly every cycle of the workload and keep their multiplexers. The
# enable that synthesis takes is the register's whole load condition, so a
# gate is open in every cycle of synchronous reset. The layout keeps ICG
# cells out of repair, so only synthesis may place them.
set ::env(SYNTH_DONT_USE) [lsearch -all -inline -not -glob $::env(SYNTH_DONT_USE) ICG*]
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 \
    {u_load_queue.* u_bank*.* u_sequencer.* u_writeback.* u_collector.* g_lane*u_int.*}

source [file join [file dirname [info script]] synth.tcl]

# Write the hints on gated registers beside the stages for the equivalence check
write_hints $out/stages
