# Standard-cell power of one activity window

puts "power: window $::env(POWER_WINDOW)"

# Read the typical libraries and link the top
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(POWER_TOP)

# Clocks of the functional mode
foreach sdc $::env(POWER_SDC) {
    read_sdc $sdc
}

# Parasitics where the levels have them
foreach {path spef} $::env(POWER_SPEFS) {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
    sta::set_path_divider /
}
if {[llength $::env(POWER_SPEFS)]} {
    report_parasitic_annotation -report_unannotated
}

# Annotate the simulated activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

report_power -digits 6
report_power -digits 6 -format json > $::env(POWER_JSON)

# Power of each leaf instance, for the breakdown by group and by unit: its
# class (macro, clock network, register or other), then internal, switching and
# leakage power in watts
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
    set scene [sta::cmd_scene]
    set stream [open $::env(POWER_INSTANCES) w]
    set registers {}
    set count 0
    foreach inst [get_cells -hierarchical *] {
        set master [get_property $inst ref_name]
        if {[get_property $inst is_hierarchical]} {
            continue
        }
        set kind other
        if {[string match fakeram* $master]} {
            set kind macro
        }
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            if {$kind eq "other" && [llength [get_property $pin clocks]]} {
                set kind clock
            }
        }
        if {$kind eq "other"} {
            foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
                if {[get_property $pin is_register_clock]} {
                    set kind register
                    lappend registers $inst
                    break
                }
            }
        }
        lassign [sta::instance_power $inst $scene] internal switching leakage
        puts $stream "[get_full_name $inst]\t$master\t$kind\t$internal\t$switching\t$leakage"
        incr count
    }
    close $stream
    puts "power: $count leaf instances, [llength $registers] registers"

    # The registers again with every pin but the clock held still, which
    # leaves the internal power that their clock pins take
    set still {}
    foreach inst $registers {
        foreach pin [get_pins -of_objects $inst] {
            if {![get_property $pin is_register_clock]} {
                lappend still $pin
            }
        }
    }
    set_power_activity -pins $still -activity 0 -duty 0
    set stream [open $::env(POWER_REGISTER_CLOCKS) w]
    foreach inst $registers {
        lassign [sta::instance_power $inst $scene] internal
        puts $stream "[get_full_name $inst]\t$internal"
    }
    close $stream
    puts "power: clock pin power of [llength $registers] registers with [llength $still] pins held"
}
