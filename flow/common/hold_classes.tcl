# Hold endpoints and hold buffers by class

source $::env(SCRIPTS_DIR)/load.tcl
set margin $::env(HOLD_SLACK_MARGIN)
set report $::env(HOLD_REPORT)
set buffer_pattern {^hold[0-9]+$}
set corners {fast slow}
set clock sclk

proc fail {message} {
    puts "hold classes: FAIL $message"
    exit 1
}

# Load the stage
if {![file exists $::env(RESULTS_DIR)/$::env(HOLD_DB)]} {
    fail "no database $::env(HOLD_DB)"
}
load_design $::env(HOLD_DB) 3_place.sdc
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    regexp $::buffer_pattern [$inst getName]
}

proc is_endpoint {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        return 1
    }
    return [$master isSequential]
}

# Name a pin or port as the timer does, without the database's escapes
proc plain {name} {
    string map {\\ ""} $name
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

# Follow each hold buffer forward through logic to its timing endpoints
set buffer_ends [dict create]
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    set ends {}
    set seen [dict create]
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            lappend ends [plain [$port getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_endpoint $load]} {
                lappend ends [plain "[$load getName]/[[$iterm getMTerm] getName]"]
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    if {![llength $ends]} {
        fail "[$inst getName] reaches no endpoint"
    }
    dict set buffer_ends [$inst getName] [lsort -unique $ends]
}
set buffers [dict keys $buffer_ends]
puts "hold classes: [llength $buffers] hold buffers in $::env(HOLD_DB)"

# Take the hold buffers out by name. An empty list would take out every
# buffer, the clock tree too, so it is never passed.
set names [lmap inst [$block getInsts] { $inst getName }]
set tree_before [llength [lsearch -all $names clkbuf_*]]
if {[llength $buffers]} {
    remove_buffers $buffers
}
set names [lmap inst [$block getInsts] { $inst getName }]
set left [llength [lsearch -all -regexp $names $buffer_pattern]]
set tree_after [llength [lsearch -all $names clkbuf_*]]
if {$left || $tree_after != $tree_before} {
    fail "$left hold buffers left, $tree_before tree buffers before and $tree_after after"
}

# Read the constraints as the repair after the tree does
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement
set reference [lindex [at_mean_arrival $clock] end]
if {[llength $reference] != 1 || [get_full_name $reference] eq $clock} {
    fail "no reference pin for the port budgets"
}

# Early clock arrival at a pin
proc early_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($::clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
        fail "no rising $::clock arrival at [get_full_name $pin]: $text"
    }
    return $early
}

# Clock gate and leaf buffer above a register
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc clock_place {inst} {
    set net [[$inst findITerm CLK] getNet]
    set leaf [net_driver $net]
    set gate ungated
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set gate [$driver getName]
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list $gate [expr {$leaf eq "NULL" ? "none" : [$leaf getName]}]]
}

# Class of an endpoint from the two ends of its worst hold path
proc path_class {start end} {
    lassign [split $end /] end_name end_pin
    if {$end_pin eq ""} {
        return output_ports
    }
    set end_inst [find_inst $end_name]
    if {[[$end_inst getMaster] isBlock]} {
        return sram_inputs
    }
    if {[string match ICG* [[$end_inst getMaster] getName]]} {
        return clock_gate
    }
    lassign [split $start /] start_name start_pin
    if {$start_pin eq ""} {
        if {[string match scan_in* $start]} {
            return scan_in_ports
        }
        return port_input_registers
    }
    set start_inst [find_inst $start_name]
    if {[[$start_inst getMaster] isBlock]} {
        return sram_outputs
    }
    if {$end_pin ne "SI"} {
        return register_to_register
    }
    lassign [clock_place $start_inst] start_gate start_leaf
    lassign [clock_place $end_inst] end_gate end_leaf
    if {$start_gate ne $end_gate} {
        return shift_between_gate_groups
    }
    if {$start_leaf eq $end_leaf} {
        return shift_same_leaf
    }
    return shift_other_leaf
}

# Find the worst hold path of each endpoint near the margin, at each corner
set window [expr {$margin + 25}]
set endpoints [dict create]
foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $window] {
        set end [get_full_name [get_property $path endpoint]]
        dict set endpoints $end $corner [list [expr {[get_property $path slack] * 1.0}] $path]
    }
}
puts "hold classes: [dict size $endpoints] endpoints within $window ps of hold at [join $corners { and }]"

# Describe each endpoint at the fast corner, or the slow one where only it is near
set rows [dict create]
dict for {end found} $endpoints {
    set slacks [lmap corner $corners {
        expr {[dict exists $found $corner] ? [format %.2f [lindex [dict get $found $corner] 0]] : "NA"}
    }]
    set corner [expr {[dict exists $found fast] ? "fast" : "slow"}]
    set path [lindex [dict get $found $corner] 1]
    set start [get_full_name [get_property $path startpoint]]
    lassign [split $start /] start_name start_pin
    set launch_pin [expr {$start_pin eq "" ? $reference : [get_pins "$start_name/CLK"]}]
    set launch [early_arrival $launch_pin $corner]
    set data [expr {[$path data_arrival_time] * 1e12 - $launch}]
    set capture [expr {[$path target_clk_delay] * 1e12}]
    set crpr [expr {[$path crpr] * 1e12}]
    set hold [expr {[$path margin] * 1e12}]
    dict set rows $end [list [path_class $start $end] $start {*}$slacks $corner $launch $data $capture $crpr $hold]
}

# Give each hold buffer the class of its worst endpoint
set class_buffers [dict create]
dict for {buffer ends} $buffer_ends {
    set worst {}
    set worst_slack {}
    foreach end $ends {
        if {![dict exists $rows $end]} {
            continue
        }
        set slack [tcl::mathfunc::min {*}[lsearch -all -inline -not [lrange [dict get $rows $end] 2 3] NA]]
        if {$worst eq {} || $slack < $worst_slack} {
            set worst $end
            set worst_slack $slack
        }
    }
    if {$worst eq {}} {
        fail "$buffer reaches [join $ends { }], none within $window ps"
    }
    dict lappend class_buffers [lindex [dict get $rows $worst] 0] $buffer
}

# Sum up each class over the endpoints below the margin
set classes [dict create]
dict for {end row} $rows {
    lassign $row class start fast slow corner launch data capture crpr hold
    set worst [tcl::mathfunc::min {*}[lsearch -all -inline -not [list $fast $slow] NA]]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 0 0 NA NA 0.0 0.0 0.0 0.0]
    }
    lassign [dict get $classes $class] near below negative worst_fast worst_slow skew delay needed spread
    incr near
    if {$fast ne "NA" && ($worst_fast eq "NA" || $fast < $worst_fast)} {
        set worst_fast $fast
    }
    if {$slow ne "NA" && ($worst_slow eq "NA" || $slow < $worst_slow)} {
        set worst_slow $slow
    }
    if {$worst < $margin} {
        incr below
        set skew [expr {$skew + $capture - $launch}]
        set delay [expr {$delay + $data}]
        set needed [expr {$needed + $margin - $worst}]
        set spread [expr {$spread + $crpr}]
    }
    if {$worst < 0} {
        incr negative
    }
    dict set classes $class [list $near $below $negative $worst_fast $worst_slow $skew $delay $needed $spread]
}

# Write the endpoints and the class table
set stream [open $report w]
puts $stream "# endpoint class start fast_slack slow_slack corner launch_clock data_delay capture_clock crpr hold_time"
dict for {end row} $rows {
    puts $stream [format "%s %s %s %s %s %s %.2f %.2f %.2f %.2f %.2f" $end {*}$row]
}
dict for {buffer ends} $buffer_ends {
    puts $stream "# buffer $buffer [join $ends { }]"
}
close $stream

puts [format "hold classes: %-26s %5s %6s %4s %9s %9s %7s %6s %6s %6s %7s" class near "<margin" "<0" \
    "fast WNS" "slow WNS" buffers skew crpr data needed]
set total 0
dict for {class entry} $classes {
    lassign $entry near below negative worst_fast worst_slow skew delay needed spread
    set count [expr {[dict exists $class_buffers $class] ? [llength [dict get $class_buffers $class]] : 0}]
    incr total $count
    set mean [lmap value [list $skew $spread $delay] { expr {$below ? $value / $below : 0.0} }]
    puts [format "hold classes: %-26s %5d %6d %4d %9s %9s %7d %6.1f %6.1f %6.1f %7.1f" $class $near $below $negative \
        {*}[lmap value [list $worst_fast $worst_slow] { expr {$value eq "NA" ? "NA" : [format %.1f $value]} }] \
        $count {*}$mean $needed]
}
puts "hold classes: $total buffers classed, margin $margin ps, reference pin [get_full_name $reference], report $report"
