# Timing of one mode at one corner from the hand-off views

source [file join [file dirname [info script]] handoff_load.tcl]
set mode $::env(HANDOFF_MODE)
set corner [lindex $corners 0]
set prefix $::env(HANDOFF_OUT)/${design}_${mode}_$corner

# Read the mode's SDC between two marks, so that a warning it raises can be
# found in the log
puts "handoff: reading $::env(HANDOFF_MODE_SDC)"
read_sdc $::env(HANDOFF_MODE_SDC)
puts "handoff: read $::env(HANDOFF_MODE_SDC)"

# Analyse as sign-off does, and report in ns
set_cmd_units -time ns -capacitance fF
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Report the worst setup paths at the slow corner and hold at the fast one
set fields {slew capacitance fanout}
if {$corner eq "SS"} {
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields $fields -digits 4 > ${prefix}_setup.rpt
}
if {$corner eq "FF"} {
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields $fields -digits 4 > ${prefix}_hold.rpt
}

# Print the summary in ns
foreach side {max min} check {setup hold} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    set count [sta::endpoint_violation_count $side]
    puts [format "handoff: summary %s %s %s %.4f %.4f %d" $mode $corner $check $worst $total $count]
}
