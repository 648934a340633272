# Spare cells of a placed or routed level with their dont_touch flags, which
# the DEF does not carry, in the listing that the floorplan rules read, and
# the level's DEF when SPARES_DEF names it

set database $::env(SPARES_DB)
set out $::env(SPARES_OUT)

if {![file exists $database]} {
    error "spare listing: no routed database $database"
}
read_db $database
set block [ord::get_db_block]

set channel [open $out.tmp w]
puts $channel "name\tmaster\tdont_touch\tstatus"
set count 0
foreach inst [$block getInsts] {
    if {[regexp {^spare(tie)?_} [$inst getName]]} {
        puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [$inst isDoNotTouch] \
            [$inst getPlacementStatus]] \t]
        incr count
    }
}
close $channel
if {$count == 0} {
    error "spare listing: $database holds no spare cell"
}
file rename -force $out.tmp $out
puts "spare listing: $count spare and tie cells of [$block getName]"

# The DEF beside it, when asked for
if {[info exists ::env(SPARES_DEF)]} {
    write_def $::env(SPARES_DEF)
}
