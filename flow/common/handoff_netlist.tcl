# Hand-off netlists of a routed level

read_db $::env(HANDOFF_DB)

# Find the masters without a signal pin (taps, fillers and decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
            if {[$pin getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

# Write the timing netlist without them, and the physical one with every
# cell and its supply pins
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "handoff: wrote $::env(HANDOFF_NETLIST)"
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
puts "handoff: wrote $::env(HANDOFF_PG_NETLIST)"
