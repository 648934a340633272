# Clock gate sizes

# Swap the clock gates for the masters that CLOCK_GATE_SIZES gives, as pairs
# of old and new master. Synthesis and the RTL leave the gates small and in
# RVT, and repair never resizes them, so the tree put a buffer behind each
# gate. Stronger LVT gates drive their branches directly.
set gate_sizes $::env(CLOCK_GATE_SIZES)
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $gate_sizes $master]} {
        continue
    }
    set old_width [[$inst getMaster] getWidth]
    replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] [dict get $gate_sizes $master]
    incr resized

    # Grow a fixed gate westward, clear of the end cap beside it
    if {[$inst getPlacementStatus] eq "FIRM"} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - ([[$inst getMaster] getWidth] - $old_width)}] $y
        $inst setPlacementStatus FIRM
    }
}
if {!$resized} {
    error "clock tree: no clock gate on [join [dict keys $gate_sizes] { or }]"
}
puts "clock tree: $resized clock gates resized"
