# Metal-only ECO on the routed top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set out $::env(ECO_DIR)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Wiring of every signal net: count and checksums of its shapes on each layer
proc eco_wiring {block} {
    set wiring [dict create]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set layers [dict create]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
                dict lappend layers $layer "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
        dict for {layer boxes} $layers {
            set text [join [lsort $boxes] ,]
            dict set layers $layer [list [llength $boxes] [zlib crc32 $text] [zlib adler32 $text]]
        }
        dict set wiring [$net getName] $layers
    }
    return $wiring
}

# Record every instance and the wiring before the edit
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
set wiring_before [eco_wiring $block]
puts "eco: [dict size $cells_before] instances and [dict size $wiring_before] signal nets in the start database"

# Extract the start, for the timing before the edit
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/start.spef

# Move the spares off their tie nets and onto the patch's nets
global_route -start_incremental
source $::env(ECO_EDITS)
if {$::eco_mode ne "metal" || [llength $::eco_new_cells]} {
    error "eco: $::env(ECO_EDITS) is not a metal-only patch ($::eco_mode mode, [llength $::eco_new_cells] new cells)"
}
puts "eco: [llength $::eco_spares] spares used: [join $::eco_spares {, }]"

# Route the changed nets again, tie nets included, since their old wires
# still reach pins that now sit on other nets
set asked {}
foreach name $::eco_touched_nets {
    set net [eco_find Net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend asked [$net getName]
}
global_route -end_incremental
puts "eco: [llength $asked] nets to route"

set arguments [list -output_drc $out/eco_route_drc.rpt -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$arguments
check_antennas -report_file $out/eco_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# Check that no cell was added, removed, moved, flipped or resized, fill
# included
set changed 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $cells_before $name]} {
        puts "eco: cell $name was added"
        incr changed
        continue
    }
    incr kept
    if {[dict get $cells_before $name] ne $now} {
        puts "eco: cell $name changed from [dict get $cells_before $name] to $now"
        incr changed
    }
}
set removed [expr {[dict size $cells_before] - $kept}]
if {$changed || $removed} {
    error "eco: $changed cells added or changed and $removed removed in a metal-only ECO"
}
puts "eco: [dict size $cells_before] instances, none added, removed, moved or resized"

# Spares and tie cells keep dont_touch, and so do the tie nets
set loose {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^sparetie_} $name] || ([regexp {^spare_} $name] && ![string match SDF* [$master getName]])} {
        if {![$inst isDoNotTouch]} {
            lappend loose $name
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[regexp {^sparetie_} $name] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
                lappend loose [$net getName]
            }
        }
    }
}
if {[llength $loose]} {
    error "eco: spares, tie cells or tie nets without dont_touch: [join [lrange $loose 0 9] {, }]"
}

# List every net whose wiring changed, and the layers where it did
set wiring_after [eco_wiring $block]
set moved {}
set layers_changed [dict create]
dict for {name layers} $wiring_after {
    set old [expr {[dict exists $wiring_before $name] ? [dict get $wiring_before $name] : {}}]
    set differ {}
    foreach layer [lsort -unique [concat [dict keys $old] [dict keys $layers]]] {
        set was [expr {[dict exists $old $layer] ? [dict get $old $layer] : {0}}]
        set now [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : {0}}]
        if {$was ne $now} {
            lappend differ $layer
            dict lappend layers_changed $layer $name
        }
    }
    if {[llength $differ]} {
        lappend moved [list $name [expr {$name in $asked}] $differ]
    }
}
set channel [open $out/wiring_changed.tsv w]
puts $channel "net\trouted_by_request\tlayers"
set others 0
foreach entry $moved {
    lassign $entry name requested differ
    puts $channel "$name\t[expr {$requested ? "yes" : "no"}]\t[join $differ ,]"
    if {!$requested} {
        incr others
    }
}
close $channel
set channel [open $out/layers_changed.tsv w]
puts $channel "layer\tnets"
foreach layer [lsort -dictionary [dict keys $layers_changed]] {
    puts $channel "$layer\t[llength [dict get $layers_changed $layer]]"
}
close $channel
puts "eco: wiring changed on [llength $moved] signal nets, [expr {[llength $moved] - $others}] of them routed by request and $others moved by the router"
puts "eco: layers with changed wiring: [join [lsort -dictionary [dict keys $layers_changed]] { }]"

# Write the database ahead of extraction
write_db $::env(ECO_OUT_DB)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/eco.spef
puts "eco: wrote $::env(ECO_OUT_DB) and $out/eco.spef"
