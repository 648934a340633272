# Signal pins at fixed places

# After the pin placer, every signal pin takes the layer and shape that
# PIN_PLACES gives it, so that a layout built again, or a speed grade, keeps
# the pins of the slot. The supply pins come from the power grid.
source $::env(PIN_PLACES)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {$pin_units != [$block getDbUnitsPerMicron]} {
    error "pins: $::env(PIN_PLACES) counts $pin_units units a micron, the design [$block getDbUnitsPerMicron]"
}

# Group the shapes by pin
set shapes [dict create]
foreach place $pin_places {
    dict lappend shapes [lindex $place 0] [lrange $place 1 end]
}

# Every signal port must have a place, and every place a port
set ports {}
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
        lappend ports [$port getName]
    }
}
set missing {}
foreach name $ports {
    if {![dict exists $shapes $name]} {
        lappend missing $name
    }
}
set extra {}
foreach name [dict keys $shapes] {
    if {$name ni $ports} {
        lappend extra $name
    }
}
if {[llength $missing] || [llength $extra]} {
    error "pins: [llength $missing] ports without a place ([lrange $missing 0 4]), [llength $extra] places without a port ([lrange $extra 0 4])"
}

# Replace each port's pins by its places
foreach name $ports {
    set port [$block findBTerm $name]
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    foreach shape [dict get $shapes $name] {
        lassign $shape layer_name x0 y0 x1 y1
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "pins: $name is placed on an unknown layer $layer_name"
        }
        odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    }
    $pin setPlacementStatus FIRM
}
puts "pins: [llength $ports] signal pins placed from $::env(PIN_PLACES)"

# The level's own step after the pin placer
if {[info exists ::env(PIN_NEXT_TCL)] && $::env(PIN_NEXT_TCL) ne ""} {
    source $::env(PIN_NEXT_TCL)
}

# Write the stage's database again, because the flow writes it before this
# hook runs
write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
