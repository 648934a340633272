# Whole-top timing of a routed database in both modes

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_TIMING_DB)
set out $::env(ECO_DIR)
set stage $::env(ECO_TIMING_STAGE)

# Read the extracted parasitics once for each corner
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_TIMING_SPEF)
}

# Time functional mode, then shift mode. The SDC takes the mode from
# SIGNOFF_MODE as it is read, and holds scan_en in both unless the flow frees
# it. It counts the port budgets from the mean arrival of the built tree, so
# the tree must be marked as built before it is read. The first named mode
# replaces the default one with its constraints and keeps its corners, so
# each mode is timed alone.
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
set slacks {}
foreach mode {func shift} {
    if {$mode ne "func"} {
        set_mode $mode
    }
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(LEVEL_SDC_FILE)
    set_propagated_clock [all_clocks]

    report_checks -path_delay max -scene slow -group_path_count 10 -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 1 > $out/${stage}_${mode}_setup.rpt
    report_checks -path_delay min -scene fast -group_path_count 10 -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 1 > $out/${stage}_${mode}_hold.rpt
    set setup [worst_slack -max -scene slow]
    set hold [worst_slack -min -scene fast]
    lappend slacks [list $mode setup slow $setup] [list $mode hold fast $hold]
    puts [format "eco: %s %s worst setup %.1f ps at the slow corner, worst hold %.1f ps at the fast corner" \
        $stage $mode $setup $hold]
}

set channel [open $out/${stage}_slacks.tsv w]
puts $channel "mode\tcheck\tcorner\tslack_ps"
foreach entry $slacks {
    puts $channel [join $entry \t]
}
close $channel

# Stop where a worst slack of the changed top falls below the margin, 0 ps
# unless ECO_SLACK_MARGIN raises it
if {$stage ne "start"} {
    set margin [expr {[info exists ::env(ECO_SLACK_MARGIN)] ? $::env(ECO_SLACK_MARGIN) : 0}]
    if {![string is double -strict $margin] || $margin < 0} {
        error "eco: ECO_SLACK_MARGIN is '$margin', not a margin of 0 ps or more"
    }
    set short {}
    foreach entry $slacks {
        lassign $entry mode check corner slack
        if {$slack < $margin} {
            lappend short [format "%s %s %.1f ps at the %s corner" $mode $check $slack $corner]
        }
    }
    if {[llength $short]} {
        error "eco: the changed top misses the margin of $margin ps: [join $short {; }]; see $out/${stage}_*.rpt"
    }
    puts "eco: the changed top meets the margin of $margin ps in both modes"
}
