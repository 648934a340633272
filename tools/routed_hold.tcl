# Hold repair on the extracted wires after detailed routing

# The repairs after the clock tree and after global routing time the wires
# from estimates, which give long data wires more delay than the extraction
# does (run R23: scan_in[18] to an issue register read +22.7 ps on
# global-route estimates and +5.6 ps extracted). This step pads only the ends
# that miss ROUTED_HOLD_MARGIN (ps) on extracted wires.
if {![info exists ::env(ROUTED_HOLD_MARGIN)] || ![string is double -strict $::env(ROUTED_HOLD_MARGIN)]} {
    error "routed hold: ROUTED_HOLD_MARGIN is not set to a margin in ps"
}
set routed_hold_margin $::env(ROUTED_HOLD_MARGIN)
set ::routed_hold_report $::env(REPORTS_DIR)/5_2_routed_hold.rpt
set ::routed_hold_extract [list -ext_model_file $::env(RCX_RULES)]
set_propagated_clock [all_clocks]

proc routed_hold_log {line} {
    puts $line
    set channel [open $::routed_hold_report a]
    puts $channel $line
    close $channel
}

proc routed_hold_ends {title} {
    routed_hold_log "== $title"
    foreach corner $::env(CORNERS) {
        report_checks -path_delay min -scene $corner -group_path_count 20 -format end -digits 1 >> $::routed_hold_report
    }
}

proc routed_hold_count {} {
    llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] hold*]
}

# Read the level's SDC on the extracted wires, so that the port budgets count
# from a reference register picked on the routed tree, as sign-off picks it,
# and not from the one of 5_1_grt.sdc, which the tree before routing chose.
# Extract again after it, since a port load that the SDC sets after an
# extraction can be timed without its wire. Returns the pick of each clock:
# the register and its arrival at each corner, midway between early and late.
proc routed_hold_constraints {title} {
    set ::clock_tree_built 1
    source $::env(LEVEL_SDC_FILE)
    set_propagated_clock [all_clocks]
    set pick {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set words [at_mean_arrival $name]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "routed hold: the SDC picked no reference register for $name"
        }
        set pin [lindex $words $at+1]
        set arrivals {}
        foreach corner $::env(CORNERS) {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                error "routed hold: no rising $name arrival at [get_full_name $pin] at the $corner corner"
            }
            lappend arrivals [expr {($early + $late) / 2}]
        }
        lappend pick $name [get_full_name $pin] $arrivals
        routed_hold_log [format "routed hold: reference %s, %s %s at %s ps" $title $name [get_full_name $pin] \
            [join [lmap corner $::env(CORNERS) arrival $arrivals { format "%.1f (%s)" $arrival $corner }] ", "]]
    }
    extract_parasitics -for_timing {*}$::routed_hold_extract
    return $pick
}

# Whether a pick differs from another in register or by over 0.5 ps of
# arrival, which a port budget takes one for one
proc routed_hold_moved {pick other} {
    foreach {clock pin arrivals} $pick {other_clock other_pin other_arrivals} $other {
        if {$clock ne $other_clock || $pin ne $other_pin} {
            return 1
        }
        foreach arrival $arrivals other_arrival $other_arrivals {
            if {abs($arrival - $other_arrival) > 0.5} {
                return 1
            }
        }
    }
    return 0
}

# Extract, read the SDC and record the ends before repair
file delete $::routed_hold_report
extract_parasitics -for_timing {*}$::routed_hold_extract
set pick [routed_hold_constraints "before repair"]
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
set before_buffers [routed_hold_count]
routed_hold_ends "before, extracted"

# Repair hold, and repeat while the repair moves the reference register
for {set round 1} {$round <= 3} {incr round} {
    repair_routed_timing -hold_margin $routed_hold_margin -hold_args -hold_missed_only \
        -extract_args $::routed_hold_extract -rounds 3
    extract_parasitics -for_timing {*}$::routed_hold_extract
    set repaired_pick [routed_hold_constraints "after repair $round"]
    if {![routed_hold_moved $pick $repaired_pick]} {
        break
    }
    if {$round == 3} {
        routed_hold_log "routed hold: WARNING the reference register still moves after 3 repairs"
    }
    set pick $repaired_pick
}

# Record the ends after repair
set after_setup [worst_slack -max]
set after_hold [worst_slack -min]
set added [expr {[routed_hold_count] - $before_buffers}]
routed_hold_ends "after, extracted"
routed_hold_log [format "routed hold: worst hold %.1f to %.1f ps, worst setup %.1f to %.1f ps, %d hold buffers added in %d repairs, margin %s ps" \
    $before_hold $after_hold $before_setup $after_setup $added [expr {min($round, 3)}] $routed_hold_margin]
if {$after_hold < $routed_hold_margin - 0.5} {
    puts "routed hold: WARNING worst hold $after_hold ps stays under the margin of $routed_hold_margin ps"
}
