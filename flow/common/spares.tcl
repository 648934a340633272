# Spare cells

# The plan (SPARE_PLAN) sets spare_mix, spare_flop, spare_tie,
# spare_tie_fanout, spare_grid, spare_lattice_skip, spare_dense,
# spare_clock, spare_keep_out, spare_port_edges and spare_port_band, and
# optionally spare_clock_gate, an instance whose GCLK output clocks the
# spare flops in place of the spare_clock port. SPARE_STEP is flops ahead of
# scan stitching, or gates after global placement.

source $::env(SPARE_PLAN)
set spare_step $::env(SPARE_STEP)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc spare_um {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

# Data inputs of a master: those that a tie cell feeds
proc spare_inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK SE SI}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Blocked boxes, binned by height so that a probe reads only its own bins
set ::spare_bins [dict create]
set ::spare_bin [expr {round(2.16 * $micron)}]

proc spare_block {box} {
    lassign $box x0 y0 x1 y1
    for {set bin [expr {$y0 / $::spare_bin}]} {$bin <= ($y1 - 1) / $::spare_bin} {incr bin} {
        dict lappend ::spare_bins $bin $box
    }
}

proc spare_free {x0 y0 x1 y1} {
    for {set bin [expr {$y0 / $::spare_bin}]} {$bin <= ($y1 - 1) / $::spare_bin} {incr bin} {
        if {![dict exists $::spare_bins $bin]} {
            continue
        }
        foreach box [dict get $::spare_bins $bin] {
            lassign $box a b c d
            if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} {
                return 0
            }
        }
    }
    return 1
}

# Block macros with their row halo, fixed cells, blockages, named regions
# and the port bands
lassign $::env(SPARE_MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $micron)}]
set halo_y [expr {round($halo_y * $micron)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        spare_block [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    } elseif {[$inst isFixed]} {
        spare_block [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_block [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    if {[$region getName] in $spare_keep_out} {
        foreach box [$region getBoundaries] {
            spare_block [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set band [expr {round($spare_port_band * $micron)}]
foreach edge $spare_port_edges {
    switch $edge {
        west  { spare_block [list [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax]] }
        east  { spare_block [list [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax]] }
        south { spare_block [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}]] }
        north { spare_block [list [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]] }
        default { error "spares: unknown edge $edge" }
    }
}

# Rows by their lower edge, south to north
set rows {}
foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[[lindex [lindex $rows 0] 1] getSite] getWidth]

# The nearest free place to a point for cells of a width (in DBU) on two
# neighbouring rows: the distance from the point, the lower and the upper
# row, and a site-aligned x; or nothing
proc spare_place_near {x y span rows site_width} {
    set above [dict create]
    foreach entry $rows {
        dict lappend above [lindex $entry 0] [lindex $entry 1]
    }
    set best {}
    foreach entry $rows {
        set low [lindex $entry 1]
        set low_box [$low getBBox]
        if {![dict exists $above [$low_box yMax]]} {
            continue
        }
        set dy [expr {abs([$low_box yMax] - $y)}]
        if {$best ne {} && $dy >= [lindex $best 0]} {
            continue
        }
        foreach high [dict get $above [$low_box yMax]] {
            set high_box [$high getBBox]
            set x0 [expr {max([$low_box xMin], [$high_box xMin])}]
            set x1 [expr {min([$low_box xMax], [$high_box xMax]) - $span}]
            if {$x1 < $x0} {
                continue
            }
            set origin [$low_box xMin]
            set centre [expr {$origin + $site_width * round(double($x - $span / 2 - $origin) / $site_width)}]
            set limit [expr {max(abs($centre - $x0), abs($x1 - $centre)) / $site_width + 1}]
            for {set k 0} {$k <= 2 * $limit} {incr k} {
                set start [expr {$centre + ($k % 2 ? 1 : -1) * (($k + 1) / 2) * $site_width}]
                if {$start < $x0 || $start > $x1} {
                    continue
                }
                set distance [expr {$dy + abs($start + $span / 2 - $x)}]
                if {$best ne {} && $distance >= [lindex $best 0]} {
                    break
                }
                if {[spare_free $start [$low_box yMin] [expr {$start + $span}] [$high_box yMax]]} {
                    set best [list $distance $low $high $start]
                    break
                }
            }
        }
    }
    return $best
}

# Split masters over two rows of about equal width, widest first; returns
# the two lists and the wider row's width
proc spare_split {masters} {
    set split {{} {}}
    set widths {0 0}
    foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters] {
        set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
        lset split $side [concat [lindex $split $side] [list $master]]
        lset widths $side [expr {[lindex $widths $side] + [$master getWidth]}]
    }
    return [list {*}$split [expr {max([lindex $widths 0], [lindex $widths 1])}]]
}

# Fix the cells (instance name and master pairs) on the two rows from a
# place, and block the boxes that they take
proc spare_put {block place named} {
    lassign $place distance low_row high_row start
    set lefts {}
    foreach {name master} $named {
        lappend lefts $master
    }
    lassign [spare_split $lefts] low high width
    set placed {}
    foreach row [list $low_row $high_row] masters [list $low $high] {
        set cursor $start
        foreach master $masters {
            # Take the first unplaced name of this master
            for {set k 0} {$k < [llength $named]} {incr k 2} {
                if {[lindex $named [expr {$k + 1}]] eq $master} {
                    set name [lindex $named $k]
                    set named [lreplace $named $k [expr {$k + 1}]]
                    break
                }
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $cursor [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            lappend placed $inst
            incr cursor [$master getWidth]
        }
        spare_block [list $start [[$row getBBox] yMin] $cursor [[$row getBBox] yMax]]
    }
    return $placed
}

# Tie the given input pins from new tie cells of a group, each within the
# fanout limit; returns the tie cells' count
proc spare_tie_pins {block group pins ties fanout} {
    set k 0
    foreach tie $ties {
        set net [odb::dbNet_create $block "[$tie getName]_net"]
        foreach mterm [[$tie getMaster] getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
                [$tie findITerm [$mterm getName]] connect $net
            }
        }
        foreach pin [lrange $pins $k [expr {$k + $fanout - 1}]] {
            $pin connect $net
        }
        incr k $fanout
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
    }
    if {$k < [llength $pins]} {
        error "spares: group $group has [llength $pins] inputs for [llength $ties] tie cells"
    }
}

set gate_masters {}
foreach {name count} $spare_mix {
    for {set i 0} {$i < $count} {incr i} {
        lappend gate_masters [spare_master $name]
    }
}
set flop_master [spare_master $spare_flop]
set tie_master [spare_master $spare_tie]
set gate_inputs 0
foreach master $gate_masters {
    incr gate_inputs [llength [spare_inputs $master]]
}
set gate_ties [expr {($gate_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set group_width [lindex [spare_split [concat $gate_masters [lrepeat $gate_ties $tie_master] \
    [list $flop_master $tie_master]]] 2]

set clock_net [[$block findBTerm $spare_clock] getNet]
if {[info exists spare_clock_gate]} {
    set gate [$block findInst $spare_clock_gate]
    if {$gate eq "NULL"} {
        error "spares: no clock gate $spare_clock_gate"
    }
    set clock_net [[$gate findITerm GCLK] getNet]
}
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_en_net eq "NULL"} {
    error "spares: $spare_clock or scan_en has no net"
}

# Spares are named spare_GROUP_N, N counting the mix's gates in order with
# the flop last, and found by that name. Tie cells are sparetie_GROUP_K.
if {$spare_step eq "flops"} {
    # Give each lattice point that the plan does not skip a group at a free
    # place within half a pitch, and put its flop at the start of that
    # place. Flops are clocked beside the level's registers (behind the
    # partition's entry gate, so that they stop with it) and stay free of
    # dont_touch, so that the tree builds them as ordinary sinks and the
    # chains take them.
    lassign $spare_grid pitch_x pitch_y
    set pitch_x [expr {round($pitch_x * $micron)}]
    set pitch_y [expr {round($pitch_y * $micron)}]
    set reach [expr {min($pitch_x, $pitch_y) / 2}]
    set columns [expr {[$core dx] / $pitch_x}]
    set lattice_rows [expr {[$core dy] / $pitch_y}]
    set margin_x [expr {([$core dx] - $columns * $pitch_x) / 2}]
    set margin_y [expr {([$core dy] - $lattice_rows * $pitch_y) / 2}]
    set groups 0
    set skipped 0
    for {set r 0} {$r < $lattice_rows} {incr r} {
        for {set c 0} {$c < $columns} {incr c} {
            set x [expr {[$core xMin] + $margin_x + round(($c + 0.5) * $pitch_x)}]
            set y [expr {[$core yMin] + $margin_y + round(($r + 0.5) * $pitch_y)}]
            set group [format "grid%d%d" $r $c]
            if {$group in $spare_lattice_skip} {
                incr skipped
                continue
            }
            set place [spare_place_near $x $y $group_width $rows $site_width]
            if {$place eq {} || [lindex $place 0] > $reach} {
                error "spares: lattice point $group has no free place within half a pitch; list it in spare_lattice_skip"
            }
            set named [list spare_${group}_[llength $gate_masters] $flop_master sparetie_${group}_d $tie_master]
            lassign [spare_put $block $place $named] first second
            set flop [expr {[$first getMaster] eq $flop_master ? $first : $second}]
            set tie [expr {[$first getMaster] eq $flop_master ? $second : $first}]
            [$flop findITerm CLK] connect $clock_net
            [$flop findITerm SE] connect $scan_en_net
            spare_tie_pins $block $group [list [$flop findITerm D]] [list $tie] 1
            # The rest of the group's place stays free for its gates
            lassign $place distance low_row high_row start
            spare_block [list $start [[$low_row getBBox] yMin] [expr {$start + $group_width}] \
                [[$high_row getBBox] yMax]]
            incr groups
            puts [format "spares: group %s flop at %s %s, %s um from its lattice point" $group \
                [spare_um [lindex [$flop getLocation] 0]] [spare_um [lindex [$flop getLocation] 1]] \
                [spare_um [lindex $place 0]]]
        }
    }
    puts "spares: lattice of $columns by $lattice_rows points, $groups flops placed, $skipped points skipped by the plan"
} elseif {$spare_step eq "gates"} {
    # Spots: each lattice group's flop, then the units' extra groups
    set spots {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $flop_master && [regexp {^spare_(grid\d+)_\d+$} [$inst getName] -> group]} {
            set box [$inst getBBox]
            lappend spots [list $group [$box xMax] [expr {[$box yMin] + [$box dy]}] [$box xMax]]
        }
    }
    set spots [lsort -index 0 $spots]
    if {[llength $spots] == 0} {
        error "spares: no lattice group's flop found"
    }
    foreach {label pattern count} $spare_dense {
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            if {[regexp -- $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] == 0} {
            error "spares: no instance matches $pattern for the $label groups"
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set n [llength $xs]
        # The unit's groups over the middle half of its cells, south to north
        for {set k 0} {$k < $count} {incr k} {
            set fraction [expr {0.25 + 0.5 * ($k + 0.5) / $count}]
            lappend spots [list "$label$k" [lindex $xs [expr {$n / 2}]] [lindex $ys [expr {int($fraction * $n)}]]]
        }
        puts "spares: $count $label groups over the $n cells that match $pattern, x [spare_um [lindex $xs 0]] to [spare_um [lindex $xs end]], y [spare_um [lindex $ys 0]] to [spare_um [lindex $ys end]]"
    }

    set gate_width [lindex [spare_split [concat $gate_masters [lrepeat $gate_ties $tie_master]]] 2]
    set total 0
    foreach spot $spots {
        lassign $spot group x y after
        # A lattice group's gates start beside its flop
        if {$after ne {}} {
            set x [expr {$after + $gate_width / 2}]
        }
        set place [spare_place_near $x $y $gate_width $rows $site_width]
        if {$place eq {}} {
            error "spares: no free place for group $group"
        }
        set named {}
        set n 0
        foreach master $gate_masters {
            lappend named spare_${group}_$n $master
            incr n
        }
        for {set k 0} {$k < $gate_ties} {incr k} {
            lappend named sparetie_${group}_$k $tie_master
        }
        set gates {}
        set ties {}
        foreach inst [spare_put $block $place $named] {
            if {[$inst getMaster] eq $tie_master} {
                lappend ties $inst
            } else {
                lappend gates $inst
            }
        }
        set pins {}
        foreach gate [lsort -dictionary -command {apply {{a b} {string compare -length 100 [$a getName] [$b getName]}}} $gates] {
            foreach pin [spare_inputs [$gate getMaster]] {
                lappend pins [$gate findITerm $pin]
            }
        }
        spare_tie_pins $block $group $pins [lsort $ties] $spare_tie_fanout
        # dont_touch once connected: the database refuses to connect a
        # dont_touch instance's pins
        foreach gate $gates {
            $gate setDoNotTouch 1
        }
        incr total [llength $gates]
        set first [lindex [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $gates] 0]
        puts [format "spares: group %s, %d gates and %d tie cells at %s %s, %s um from its spot" $group \
            [llength $gates] [llength $ties] [spare_um [lindex $place 3]] \
            [spare_um [lindex [$first getLocation] 1]] [spare_um [lindex $place 0]]]
    }
    puts "spares: $total gates in [llength $spots] groups"
} else {
    error "spares: SPARE_STEP is $spare_step, not flops or gates"
}

# Supplies of the new cells
global_connect
