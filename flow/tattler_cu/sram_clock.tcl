# Early SRAM clock branch

set block [ord::get_db_block]
set sram_lead $::env(SRAM_CLOCK_LEAD)
estimate_parasitics -placement

# Find the SRAMs that the port registers write. Those registers run ahead
# of the mean by the port advance, so these SRAMs need that much more lead.
proc written_by_port_register {inst} {
    foreach pin [$inst getITerms] {
        if {![string match wd_in* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        for {set depth 0} {$depth < 20} {incr depth} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$driver ne "" && [dict exists $::port_register_names [string map {\\ {}} [$driver getName]]]} {
            return 1
        }
    }
    return 0
}

# Find the mean arrival of the top's sclk registers at the slow corner
proc rise_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_property $pin instance]
    if {![string match SDFH* [get_property [get_property $inst liberty_cell] name]]} {
        continue
    }
    if {[lsearch -exact [get_property $pin clocks] [get_clocks sclk]] < 0} {
        continue
    }
    set arrival [rise_arrival $pin]
    if {$arrival eq "" || $arrival eq "INF"} {
        continue
    }
    set total [expr {$total + $arrival}]
    incr count
}
set mean [expr {$total / $count}]
set target [expr {$mean - $sram_lead}]
puts [format "clock: mean sclk arrival %.1f ps over %d registers, SRAM target %.1f ps" $mean $count $target]

# Count the clock gates between a buffer and the clock's root, by walking
# up the drivers of its input
proc gates_above {inst} {
    set gates 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
        if {$net eq "NULL"} {
            return $gates
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return $gates
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            incr gates
        } elseif {![string match BUF* $master] && ![string match INV* $master]} {
            return $gates
        }
        set inst $driver
    }
    error "the clock path above [$inst getName] is deeper than 64 cells"
}

# Collect the buffers of the sclk tree with no clock gate above them as
# taps: an SRAM on a gated branch would lose its clock whenever that gate's
# enable is low
set taps {}
set gated_taps 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || ![string match clkbuf* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set pin [get_pins [$inst getName]/Y]
    if {[lsearch -exact [get_property $pin clocks] [get_clocks sclk]] < 0} {
        continue
    }
    if {[gates_above $inst]} {
        incr gated_taps
        continue
    }
    lappend taps [list $net [$inst getName] [rise_arrival $pin]]
}
puts "clock: [llength $taps] candidate taps on the sclk tree, $gated_taps buffers below clock gates left out"

# Drive each SRAM clock pin from a buffer of its own beside the macro, so
# that its load stays off the tree. The buffer's input goes to the nearby
# tap that brings the pin closest to the target.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name old_net
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm clk]
    set target [expr {$mean - $sram_lead}]
    if {[written_by_port_register $inst]} {
        set target [expr {$target - $::env(PORT_CLOCK_ADVANCE)}]
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Place the buffer just outside the macro edge that holds the pin
    set macro_box [$inst getBBox]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
        set buffer_x [expr {[$macro_box xMin] - 2000}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + 1000}]
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set branch [odb::dbNet_create $block sram_clock_$index]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    $pin connect $branch
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set buffer_input [$buffer findITerm A]
    incr index

    # Shortlist taps that leave room for the buffer's delay, nearest first
    set shortlist {}
    foreach tap $taps {
        lassign $tap net driver arrival
        if {$arrival > $target - 10 || $arrival < $target - 90} {
            continue
        }
        set driver_box [[$block findInst $driver] getBBox]
        set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $buffer_x)
                            + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]
        lappend shortlist [list $distance $net $driver]
    }
    set shortlist [lrange [lsort -integer -index 0 $shortlist] 0 15]
    if {[llength $shortlist] == 0} {
        error "no sclk tap near the target for $inst_name"
    }

    # Try each, and keep the one that lands nearest the target
    set best ""
    set best_error 1e9
    foreach candidate $shortlist {
        lassign $candidate distance net driver
        $buffer_input connect $net
        estimate_parasitics -placement
        set arrival [rise_arrival [get_pins $inst_name/clk]]
        set miss [expr {abs($arrival - $target)}]
        if {$miss < $best_error} {
            set best_error $miss
            set best [list $net $driver $arrival $distance]
        }
        $buffer_input disconnect
    }
    lassign $best net driver arrival distance
    $buffer_input connect $net
    puts [format "clock: %s on %s (%s) through %s, arrival %.1f ps for %.1f, tap %.1f um away, %d clock gates above" \
        $inst_name [$net getName] $driver [$buffer getName] $arrival $target [expr {$distance / 1000.0}] \
        [gates_above $buffer]]
}
global_connect
estimate_parasitics -placement
