# Constraints of one mode, written with the mode fixed

source [file join [file dirname [info script]] handoff_load.tcl]
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)

# Read the level's SDC as sign-off does. The layout flow's free scan enable
# is dropped, because each mode holds scan_en at its own value.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write in picoseconds and femtofarads, which the file then declares
set_cmd_units -time ps -capacitance fF
write_sdc -no_timestamp -digits 6 $out.raw

# Drop the lines that repeat once for every corner's library
set reader [open $out.raw]
set writer [open $out w]
puts $writer "# $design constraints in mode $mode"
puts $writer "set_units -time ps -capacitance fF"
set seen [dict create]
while {[gets $reader line] >= 0} {
    if {[string match "set_*" $line] && [dict exists $seen $line]} {
        continue
    }
    dict set seen $line 1
    puts $writer $line
}
close $reader
close $writer
file delete $out.raw
puts "handoff: wrote $out"
