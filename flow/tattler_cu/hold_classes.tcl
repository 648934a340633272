# Hold endpoints and hold buffers by class

# Driver of a net: an instance pin or a port
proc hold_net_driver {net} {
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return [list port [$port getName]]
        }
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [list pin $pin]
        }
    }
    return [list none ""]
}

proc hold_is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Clock-gate group of a register: the first gate on its clock path, or the
# clock port for an ungated register
proc hold_gate_group {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm clk]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return none
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        lassign [hold_net_driver $net] kind driver
        if {$kind eq "port"} {
            return "ungated:$driver"
        }
        if {$kind ne "pin"} {
            return none
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        set input [$cell findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    return none
}

# Class of a path from its start and end objects (instance pins or ports)
proc hold_class {start_kind start end_kind end end_clock} {
    if {$end_clock eq "refclk"} {
        return refclk_registers
    }
    if {$end_kind eq "port"} {
        return output_ports
    }
    set end_inst [$end getInst]
    set end_master [[$end_inst getMaster] getName]
    set end_pin [[$end getMTerm] getName]
    if {[string match fakeram* $end_master]} {
        return sram_inputs
    }
    if {$end_master eq "cu_simd"} {
        if {[string match scan_in* $end_pin]} {
            return partition_scan_inputs
        }
        return partition_inputs
    }
    if {$start_kind eq "port"} {
        if {[string match scan_in* $start]} {
            return scan_in_ports
        }
        return port_input_registers
    }
    set start_inst [$start getInst]
    set start_master [[$start_inst getMaster] getName]
    if {[string match fakeram* $start_master]} {
        return sram_outputs
    }
    if {$start_master eq "cu_simd"} {
        if {[string match scan_out* [[$start getMTerm] getName]]} {
            return partition_scan_outputs
        }
        return partition_outputs
    }
    if {$end_pin eq "SI"} {
        if {[hold_gate_group $start_inst] eq [hold_gate_group $end_inst]} {
            return shift_within_gate_group
        }
        return shift_between_gate_groups
    }
    return register_to_register
}

# Instance pin or port of a timing pin
proc hold_object {sta_pin} {
    set block [ord::get_db_block]
    set name [get_full_name $sta_pin]
    if {[llength [get_ports -quiet $name]]} {
        return [list port $name]
    }
    set parts [split $name /]
    set inst [$block findInst [join [lrange $parts 0 end-1] /]]
    return [list pin [$inst findITerm [lindex $parts end]]]
}

# Report hold endpoints below the margin by class, ahead of repair
proc hold_classes_before {report margin} {
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack]
    set classes [dict create]
    set listing [open [file rootname $report].txt w]
    foreach path $paths {
        set slack [expr {[get_property $path slack] * 1.0}]
        lassign [hold_object [get_property $path startpoint]] start_kind start
        lassign [hold_object [get_property $path endpoint]] end_kind end
        set clock [get_name [get_property $path endpoint_clock]]
        set class [hold_class $start_kind $start $end_kind $end $clock]
        puts $listing [format "%-28s %8.1f %s %s" $class $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        if {![dict exists $classes $class]} {
            dict set classes $class [list 0 0 1e9 [get_full_name [get_property $path endpoint]]]
        }
        lassign [dict get $classes $class] below negative worst worst_end
        incr below
        if {$slack < 0} {
            incr negative
        }
        if {$slack < $worst} {
            set worst $slack
            set worst_end [get_full_name [get_property $path endpoint]]
        }
        dict set classes $class [list $below $negative $worst $worst_end]
    }
    close $listing
    set stream [open $report w]
    puts $stream [format "hold endpoints below %.1f ps ahead of repair, by class" $margin]
    puts $stream [format "%-28s %8s %8s %10s  %s" class "<margin" "<0" "worst ps" "worst endpoint"]
    dict for {class entry} $classes {
        lassign $entry below negative worst worst_end
        puts $stream [format "%-28s %8d %8d %10.1f  %s" $class $below $negative $worst $worst_end]
    }
    close $stream
    puts "hold classes: [llength $paths] endpoints below $margin ps, report $report"
}

# Report the hold buffers of the repair by the class of the path they delay
proc hold_buffer_classes {report} {
    set block [ord::get_db_block]
    set classes [dict create]
    set total 0
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        incr total

        # Walk back through buffers to the driver of the path
        set net [[$inst findITerm A] getNet]
        for {set depth 0} {$depth < 200} {incr depth} {
            lassign [hold_net_driver $net] start_kind start
            if {$start_kind ne "pin" || ![hold_is_buffer [$start getInst]]} {
                break
            }
            set net [[[$start getInst] findITerm A] getNet]
        }
        if {$start_kind eq "pin" && [string match hold* [[$start getInst] getName]]} {
            set start_kind none
        }

        # Walk forward through buffers to the first load that is not one
        set net [[$inst findITerm Y] getNet]
        set end_kind none
        set end ""
        for {set depth 0} {$depth < 200 && $end_kind eq "none"} {incr depth} {
            set next ""
            foreach port [$net getBTerms] {
                set end_kind port
                set end [$port getName]
            }
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} {
                    continue
                }
                if {[hold_is_buffer [$pin getInst]]} {
                    set next [[[$pin getInst] findITerm Y] getNet]
                } elseif {$end_kind eq "none"} {
                    set end_kind pin
                    set end $pin
                }
            }
            if {$end_kind eq "none"} {
                if {$next eq ""} {
                    break
                }
                set net $next
            }
        }
        if {$start_kind eq "none" || $end_kind eq "none"} {
            set class unresolved
        } else {
            set clock sclk
            if {$end_kind eq "pin"} {
                set group [hold_gate_group [$end getInst]]
                if {[string match *refclk* $group]} {
                    set clock refclk
                }
            }
            set class [hold_class $start_kind $start $end_kind $end $clock]
        }
        dict incr classes $class
    }
    set stream [open $report w]
    puts $stream "hold buffers by the class of the path they delay ($total in all)"
    dict for {class count} $classes {
        puts $stream [format "%-28s %6d" $class $count]
    }
    close $stream
    puts "hold classes: $total hold buffers, report $report"
}
