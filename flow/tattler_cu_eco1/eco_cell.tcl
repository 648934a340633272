# Functional ECO with new cells in free sites

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out $::env(ECO_DIR)

# Time in functional mode with the tree as built
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Record every instance's place before the edit
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental

# Apply the netlist edits and tie the new cells to the rails
source $::env(ECO_EDITS)
global_connect
set new_insts [lmap name $::eco_new_cells { $block findInst $name }]
puts "eco: [llength $new_insts] cells added"

# Start each new cell at the mean of the pins that it connects
foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {[lsearch -exact $new_insts $owner] >= 0} {
                continue
            }
            set box [$owner getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        error "eco: [$inst getName] connects to nothing placed"
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    puts [format "eco: %s starts at (%.3f, %.3f) um" [$inst getName] \
        [expr {double($x / $count) / $micron}] [expr {double($y / $count) / $micron}]]
}

# Take the fill out and hold every start cell, so that only new cells move
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    set location [$inst getLocation]
    puts [format "eco: placed %s (%s) at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([lindex $location 0]) / $micron}] [expr {double([lindex $location 1]) / $micron}]]
}

# Put back each filler that no new cell overlaps, then fill the gaps
set boxes [lmap inst $new_insts { $inst getBBox }]
set kept 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set master [[ord::get_db] findMaster $master]
    set right [expr {$x + [$master getWidth]}]
    set top [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $boxes {
        if {$x < [$box xMax] && $right > [$box xMin] && $y < [$box yMax] && $top > [$box yMin]} {
            set clear 0
            break
        }
    }
    if {$clear} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr kept
    }
}
puts "eco: [llength $fillers] fill cells, $kept put back"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    lassign [dict get $before $name] master x y orient status
    if {[$inst getMaster] ne $master || [list {*}[$inst getLocation]] ne [list $x $y] || [$inst getOrient] ne $orient} {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            puts "eco: start cell $name moved"
            incr moved
        }
    }
}
if {$moved} {
    error "eco: $moved start cells moved"
}

# Route the changed nets again
set rerouted 0
foreach name $::eco_touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
puts "eco: $rerouted nets to route"

# Read the changed paths at global route
estimate_parasitics -global_routing
set pins [concat {*}[lmap inst $new_insts { get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output" }]]
report_checks -through $pins -path_delay max -format full_clock_expanded -digits 1 > $out/eco_setup_grt.rpt
report_checks -through $pins -path_delay min -format full_clock_expanded -digits 1 > $out/eco_hold_grt.rpt
# Stop where the change breaks timing, since repair here would also touch
# paths that the change left alone
foreach delay {max min} {
    set path [lindex [find_timing_paths -through $pins -path_delay $delay] 0]
    set slack [get_property $path slack]
    puts "eco: worst $delay slack through the new cells $slack at global route"
    if {$slack < 0} {
        error "eco: the change misses $delay timing by [expr {-$slack}] ps; see $out/eco_[expr {$delay eq "max" ? "setup" : "hold"}]_grt.rpt"
    }
}

# Route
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

# Write the database ahead of extraction, which drops the router's patches
write_db $::env(ECO_OUT_DB)

# Read the changed paths again on extracted wires, setup at the slow
# corner and hold at the fast one
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/eco.spef
}
report_checks -through $pins -corner slow -path_delay max -group_path_count 4 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $out/eco_setup.rpt
report_checks -through $pins -corner fast -path_delay min -group_path_count 4 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $out/eco_hold.rpt
foreach {delay corner} {max slow min fast} {
    set path [lindex [find_timing_paths -through $pins -corner $corner -path_delay $delay] 0]
    puts "eco: worst $delay slack through the new cells [get_property $path slack] at the $corner corner, extracted"
}
report_checks -corner slow -path_delay max -format end -group_path_count 1
report_checks -corner fast -path_delay min -format end -group_path_count 1
puts "eco: wrote $::env(ECO_OUT_DB)"
