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
