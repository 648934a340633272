# Port buffers after global placement

# Buffer again each data input that meets logic directly. The timing-driven
# pass of global placement can take away the buffer that buffer_ports put
# on a port, and sign-off wants a buffer at every port that switches.
set block [ord::get_db_block]
set clocks {sclk refclk}
set count 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in $clocks || [$port getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    insert_buffer -net [string map {[ \\[ ] \\]} [$net getName]] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name port_input
    puts "port buffers: [$port getName] buffered again ([llength $loads] loads)"
    incr count
}
puts "port buffers: $count inputs buffered again"

# Keep every port buffer through timing repair, whose buffer removal can take
# one away after this step (st_ready in one layout)
set kept 0
foreach port [$block getBTerms] {
    if {[$port getName] in $clocks || [$port getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && ([$port getIoType] eq "INPUT" || [$pin isOutputSignal])} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "port buffers: $kept buffers kept"
