# Clock tree settings

# Price clock wires on M5, where the trunks run, rather than at the
# platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Ask for the register file clocks ahead of the registers that feed them.
# The tree builds this latency as skew, which covers the macros' 50 ps hold
# at the fast corner with few delay cells. The advance is given at the slow
# corner, where the tree is built, and comes to about 40 ps at the fast one.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [string map {[ \\[ ] \\]} [$inst getName]]
        lappend ::macro_clock_pins {*}[get_pins $name/clk]
    }
}
set_clock_latency -$::env(MACRO_CLOCK_ADVANCE) $::macro_clock_pins
puts "clock tree: [llength $::macro_clock_pins] macro clock pins asked $::env(MACRO_CLOCK_ADVANCE) ps early"

source [file join [file dirname [info script]] .. common clock_gate_sizes.tcl]
