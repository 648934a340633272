# Placed cell counts of a routed level

set level $::env(COUNT_LEVEL)
set database $::env(COUNT_DB)
set out $::env(COUNT_OUT)
set partitions {}
if {[info exists ::env(COUNT_PARTITIONS)]} {
    set partitions $::env(COUNT_PARTITIONS)
}

if {![file exists $database]} {
    error "count_cells: $level has no routed database $database"
}
read_db $database
set block [ord::get_db_block]

# Sort every instance by the type of its master
set kinds {standard fill tap macro partition}
foreach kind $kinds {
    set count($kind) 0
}
set partition_copies [dict create]
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$inst getName]
    }
    if {[$master isBlock]} {
        set name [$master getName]
        if {[dict exists $partitions $name]} {
            incr count(partition)
            dict incr partition_copies $name
        } else {
            incr count(macro)
        }
        continue
    }
    switch -- $type {
        CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_ANTENNACELL {
            incr count(standard)
        }
        CORE_SPACER {
            incr count(fill)
        }
        CORE_WELLTAP - ENDCAP_PRE - ENDCAP_POST - ENDCAP_TOPLEFT - ENDCAP_TOPRIGHT
        - ENDCAP_BOTTOMLEFT - ENDCAP_BOTTOMRIGHT {
            incr count(tap)
        }
        default {
            error "count_cells: [$inst getName] has a master [$master getName] of type $type"
        }
    }
}
if {[llength $unplaced]} {
    error "count_cells: $level has [llength $unplaced] unplaced instances, such as [lindex $unplaced 0]"
}

# Add the cells inside each hardened partition from its own counts
foreach kind $kinds {
    set total($kind) $count($kind)
}
set total(partition) 0
dict for {name file} $partitions {
    if {![dict exists $partition_copies $name]} {
        error "count_cells: $level places no $name"
    }
    set copies [dict get $partition_copies $name]
    set channel [open $file]
    set inner [dict create {*}[read $channel]]
    close $channel
    foreach kind {standard fill tap macro} {
        if {![dict exists $inner $kind]} {
            error "count_cells: $file has no count of $kind"
        }
        set total($kind) [expr {$total($kind) + $copies * [dict get $inner $kind]}]
    }
}

# Report the level's own instances and the totals with its partitions
proc grouped {value} {
    regsub -all {\d(?=(\d{3})+$)} $value {&,}
}
puts "cells: $level, routed database $database"
puts [format "cells:   %-28s %9s" "standard cells" [grouped $count(standard)]]
puts [format "cells:   %-28s %9s" "fill and decap cells" [grouped $count(fill)]]
puts [format "cells:   %-28s %9s" "tap cells" [grouped $count(tap)]]
puts [format "cells:   %-28s %9s" "SRAM macros" [grouped $count(macro)]]
dict for {name copies} $partition_copies {
    puts [format "cells:   %-28s %9s" "partitions ($name)" $copies]
}
if {[dict size $partitions]} {
    puts "cells: $level with its partitions"
    puts [format "cells:   %-28s %9s" "standard cells" [grouped $total(standard)]]
    puts [format "cells:   %-28s %9s" "with tap cells" [grouped [expr {$total(standard) + $total(tap)}]]]
    puts [format "cells:   %-28s %9s" "with fill and decap too" \
        [grouped [expr {$total(standard) + $total(tap) + $total(fill)}]]]
    puts [format "cells:   %-28s %9s" "SRAM macros" [grouped $total(macro)]]
}

# Keep the totals for the level above
set channel [open $out w]
foreach kind {standard fill tap macro} {
    puts $channel "$kind $total($kind)"
}
close $channel
