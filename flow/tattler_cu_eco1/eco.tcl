# Functional ECO on the routed top

# Take the spare cells of the base layers (metal), or add cells in free sites (cell)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "metal"}]
if {$mode ni {metal cell}} {
    error "eco: ECO_MODE is $mode, not metal or cell"
}
puts "eco: $mode mode"
source [file join [file dirname [info script]] eco_$mode.tcl]
