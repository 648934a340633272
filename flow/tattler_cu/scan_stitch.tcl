# Top scan chain stitching by location

set block [ord::get_db_block]

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {block flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $pin connect $net
    }
    return $net
}

# Remove a net that nothing reads any more, with the cells that only it needed
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            return
        }
        lappend drivers [$pin getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        puts "scan: removed [$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unread $input
    }
}

# The clock port behind a clock pin, through buffers and clock gates
proc clock_port {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach port [$net getBTerms] {
        return [$port getName]
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        foreach input {CLK A} {
            set next [[$driver getInst] findITerm $input]
            if {$next ne "NULL"} {
                return [clock_port $next]
            }
        }
    }
    return ""
}

# Order flops in strips of equal count from south to north, in alternate
# directions. The first strip runs east, so with an even number of strips the
# chain starts and ends on the west side, toward its ports.
proc chain_order {flops strips} {
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $flops [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
        if {$strip % 2 == 0} {
            set part [lsort -integer -increasing -index 0 $part]
        } else {
            set part [lsort -integer -decreasing -index 0 $part]
        }
        lappend order {*}[lmap entry $part { lindex $entry 2 }]
    }
    return $order
}

# The clock gate that drives a flop, or the clock port of an ungated one
proc gate_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            return [[$driver getInst] getName]
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Order the flops of several chains so that consecutive flops share a clock
# gate where they can. The flops of one gate within one square of the grid
# form a unit, and units are ordered in strips like single flops, so a shift
# path crosses gate groups only between units. Each chain gets strips_each
# strips of equal count, which keeps both of its ends on the west side.
proc grouped_order {flops chains strips_each grid} {
    set units [dict create]
    foreach entry $flops {
        lassign $entry x y flop
        set key [list [gate_of $flop] [expr {$x / $grid}] [expr {$y / $grid}]]
        dict lappend units $key $entry
    }
    set keyed {}
    dict for {key members} $units {
        set sum_x 0
        set sum_y 0
        foreach entry $members {
            incr sum_x [lindex $entry 0]
            incr sum_y [lindex $entry 1]
        }
        set unit_x [expr {$sum_x / [llength $members]}]
        set unit_y [expr {$sum_y / [llength $members]}]
        foreach entry $members {
            lappend keyed [list $unit_x $unit_y [lindex $entry 0] [lindex $entry 2]]
        }
    }
    set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    set count [llength $keyed]
    set strips [expr {$chains * $strips_each}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $keyed [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
        if {$strip % 2 == 0} {
            set part [lsort -integer -increasing -index 0 [lsort -integer -increasing -index 2 $part]]
        } else {
            set part [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 2 $part]]
        }
        lappend order {*}[lmap entry $part { lindex $entry 3 }]
    }
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend result [lrange $order [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    }
    return $result
}

# Stitch scan_in, the flops and scan_out of one chain
proc stitch {block chain order} {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net $block $flop]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
    }
    $port connect $previous
    if {$old ne "NULL"} {
        remove_unread $old
    }
    set changes 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[gate_of [lindex $order $index]] ne [gate_of [lindex $order [expr {$index - 1}]]]} {
            incr changes
        }
    }
    puts "scan: chain $chain has [llength $order] flops and $changes shift paths between clock gate groups"
}

# Collect the scan flops at their first places by clock
set by_clock {sclk {} refclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $by_clock $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    set box [$inst getBBox]
    dict lappend by_clock $clock [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}] $inst]
}

# Chains 16 to 26 run through the sclk flops, so that none is longer than a
# partition's chain, and the last chain through the refclk flops. Places are
# doubled centres, so the grid of 20,000 units has squares of 10 um.
set refclk_chain [expr {[llength [lsearch -all [lmap port [$block getBTerms] { $port getName }] {scan_out*}]] - 1}]
set first_chain 16
set chains [expr {$refclk_chain - $first_chain}]
set index $first_chain
foreach order [grouped_order [dict get $by_clock sclk] $chains 4 20000] {
    stitch $block $index $order
    incr index
}

# The refclk chain stays on its own. A chain that ends on the first
# stage of a synchronizer would let scan_out sample a metastable value, so
# such a flop moves one place up the chain.
set order [chain_order [dict get $by_clock refclk] 2]
if {[regexp {sync\.meta\M} [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
}
stitch $block $refclk_chain $order
