# Clock tree finish and timing repair

# Drop the advance that the tree has built as skew on the port registers
unset_clock_latency $::port_clock_pins

source [file join [file dirname [info script]] sram_clock.tcl]

# Give refclk a buffer where the tree builder left its registers on the
# port net, since sign-off then finds no tree
set refclk_registers 0
foreach pin [[[ord::get_db_block] findNet refclk] getITerms] {
    if {[regexp {^(SDFH|ICG)} [[[$pin getInst] getMaster] getName]]} {
        incr refclk_registers
    }
}
if {$refclk_registers} {
    insert_buffer -net refclk -buffer_cell BUFx4_ASAP7_75t_R -buffer_name refclk_root -net_name refclk_tree
    puts "clock: refclk buffered at the root ($refclk_registers registers on the port net)"
}

# Record the paths ahead of repair
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 40 -format end > $::env(REPORTS_DIR)/4_hold_before_repair.rpt
report_checks -path_delay min -group_path_count 2 -fields {slew cap input} >> $::env(REPORTS_DIR)/4_hold_before_repair.rpt
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/4_setup_before_repair.rpt

source [file join [file dirname [info script]] hold_classes.tcl]
hold_classes_before $::env(REPORTS_DIR)/4_hold_classes.rpt $::env(HOLD_SLACK_MARGIN)

source [file join [file dirname [info script]] .. common post_cts.tcl]
hold_buffer_classes $::env(REPORTS_DIR)/4_hold_buffers.rpt
