# Hold repaired once more on the extracted wires of the routed design
#
# The hold repairs after the clock tree and after global routing time the
# wires from estimates. Those estimates give long data wires more delay
# than the extraction does, so a port path that they find 15 ps clear can
# reach sign-off with 5 ps (run R23: scan_in[18] to an issue register of the
# top read +22.7 ps on global-route estimates and +5.6 ps extracted). This
# step extracts the routed design, pads only the ends that miss
# ROUTED_HOLD_MARGIN (ps), routes the new cells and extracts again, keeping a
# round only where it gains. It writes the worst hold ends before and after
# to the reports folder.

if {![info exists ::env(ROUTED_HOLD_MARGIN)] || ![string is double -strict $::env(ROUTED_HOLD_MARGIN)]} {
    error "routed hold: ROUTED_HOLD_MARGIN is not set to a margin in ps"
}
set routed_hold_margin $::env(ROUTED_HOLD_MARGIN)
set routed_hold_report $::env(REPORTS_DIR)/5_2_routed_hold.rpt
set routed_hold_extract [list -ext_model_file $::env(RCX_RULES)]
set_propagated_clock [all_clocks]

proc routed_hold_ends {title} {
    upvar 1 routed_hold_report report
    set channel [open $report a]
    puts $channel "== $title"
    close $channel
    foreach corner $::env(CORNERS) {
        report_checks -path_delay min -scene $corner -group_path_count 20 -format end -digits 1 >> $report
    }
}

proc routed_hold_count {} {
    llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] hold*]
}

file delete $routed_hold_report
extract_parasitics -for_timing {*}$routed_hold_extract
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
set before_buffers [routed_hold_count]
routed_hold_ends "before, extracted"

repair_routed_timing -hold_margin $routed_hold_margin -hold_args -hold_missed_only \
    -extract_args $routed_hold_extract -rounds 3

extract_parasitics -for_timing {*}$routed_hold_extract
set after_setup [worst_slack -max]
set after_hold [worst_slack -min]
set added [expr {[routed_hold_count] - $before_buffers}]
routed_hold_ends "after, extracted"
set line [format "routed hold: worst hold %.1f to %.1f ps, worst setup %.1f to %.1f ps, %d hold buffers added, margin %s ps" \
    $before_hold $after_hold $before_setup $after_setup $added $routed_hold_margin]
puts $line
set channel [open $routed_hold_report a]
puts $channel $line
close $channel
if {$after_hold < $routed_hold_margin - 0.5} {
    puts "routed hold: WARNING worst hold $after_hold ps stays under the margin of $routed_hold_margin ps"
}
