# Hand-off netlist, Liberty and parasitics of a level

set design $::env(HANDOFF_DESIGN)
set corners $::env(HANDOFF_CORNERS)

# Read each corner's libraries, the partition's and the memories' views included
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

# Link the netlist against the abstracts, so that macros are blocks
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# Read sign-off's extraction of each corner. A named SPEF would not reach
# the delay calculation, so each is read under its corner only.
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Require parasitics on every net with a load. A driver without a net in
# the SPEF is allowed only where nothing else is on its net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set bare 0
foreach line [split $text \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "handoff: unannotated driver $name not found"
    }
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {[llength $net] && $others > 0} {
        puts "handoff: no parasitics on [get_full_name $net], driven by $name"
        incr bare
    }
}
if {$bare} {
    error "handoff: $bare nets with loads have no parasitics"
}
puts "handoff: loaded $design at [join $corners {, }]"
