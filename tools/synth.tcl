# Synthesis script for gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, the macros' views last
read_liberty $::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(SYNTH_LEFS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL under its own name and polarity, since
# the scan swap and the register check of sign-off pair flops by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and its constraints; lower levels stay black boxes
set boxes {}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write the netlist and the reports
set name [expr {[info exists ::env(SYNTH_NAME)] ? $::env(SYNTH_NAME) : $top}]
write_netlist $out/$name.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
report_results
