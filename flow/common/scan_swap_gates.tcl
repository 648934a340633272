# Scan swap and clock gate test enables, for a level with clock gates from synthesis

source [file join [file dirname [info script]] scan_swap.tcl]

# Tie the test enable of every clock gate to scan_en, so that the chains
# shift through gated registers. Synthesis leaves it on a tie cell.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set old_nets {}
foreach gate $gates {
    set test_enable [$gate findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net ne "NULL" && $old_net ne $scan_en} {
        lappend old_nets $old_net
    }
    $test_enable disconnect
    $test_enable connect $scan_en
}

# Drop tie cells that are left without loads
foreach net [lsort -unique $old_nets] {
    set pins [$net getITerms]
    if {[llength $pins] != 1 || [llength [$net getBTerms]]} {
        continue
    }
    set driver [[lindex $pins 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}
puts "scan: [llength $gates] clock gate test enables tied to scan_en"
