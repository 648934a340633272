# SRAM clock pins off the tree

# Take the SRAM clock pins off sclk before the tree is built. The tree
# builder would put them on one macro tree with the partitions, far from
# the registers that feed them. They are hung on an early branch afterwards.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match fakeram7_* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Price clock wires on M5, where the trunks run, rather than at the
# platform's 51 ohm/um
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] .. common clock_gate_sizes.tcl]

# Ask for the registers behind the functional input ports ahead of the
# mean arrival. Their data comes at the mean arrival with a hold budget of
# 0, so a late leaf there costs hold buffers on every bit of the bus. The
# tree builds the advance as skew, and sign-off keeps these registers
# within 5% of the period of the mean (62.5 ps, 55.5 ps at 900 MHz).
set port_inputs [get_ports {disp_valid disp_op[*] ld_valid ld_wave[*] ld_vgpr[*] ld_data[*] st_ready}]
set ::port_registers {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
    set cell [get_property $pin instance]
    set master [get_property [get_property $cell liberty_cell] name]
    if {[string match SDFH* $master]} {
        lappend ::port_registers $cell
    }
}
set ::port_clock_pins [get_pins -of_objects $::port_registers -filter "name == CLK"]
set ::port_register_names [dict create]
foreach cell $::port_registers {
    dict set ::port_register_names [get_full_name $cell] 1
}
set_clock_latency -$::env(PORT_CLOCK_ADVANCE) $::port_clock_pins
puts "clock: [dict size $::port_register_names] port input registers asked $::env(PORT_CLOCK_ADVANCE) ps early"
