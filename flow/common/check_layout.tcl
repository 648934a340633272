# Checks of a placed level

source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(CHECK_STAGE)
set out $::env(CHECK_DIR)
set failed 0

proc verdict {name ok detail} {
    global failed
    if {!$ok} {
        incr failed
    }
    puts [format "check: %-12s %s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
}

# Load the design with the committed constraints in functional mode
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_EN_FREE) 0
read_sdc $::env(LEVEL_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Constraints: every endpoint timed, every register clocked, every port delayed
check_setup -verbose > $out/check_setup.rpt
set channel [open $out/check_setup.rpt]
set findings [lsearch -all -inline [split [read $channel] \n] Warning:*]
close $channel
verdict constraints [expr {[llength $findings] == 0}] [join $findings " "]

# Macros: fixed, apart from each other and inside the core, but for the
# masters of DIE_EDGE_MACROS, which lie inside the die and may meet its edges
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set edge_masters {}
if {[info exists ::env(DIE_EDGE_MACROS)]} {
    set edge_masters $::env(DIE_EDGE_MACROS)
}
set macros {}
set bad {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "[$inst getName] is not fixed"
    }
    set bound [expr {[[$inst getMaster] getName] in $edge_masters ? $die : $core}]
    if {[$box xMin] < [$bound xMin] || [$box yMin] < [$bound yMin]
        || [$box xMax] > [$bound xMax] || [$box yMax] > [$bound yMax]} {
        lappend bad "[$inst getName] lies outside the [expr {$bound eq $die ? "die" : "core"}]"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend bad "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict macros [expr {[llength $bad] == 0}] "[llength $macros] macros [join $bad {; }]"

# Supplies: every supply pin on a net, and each grid joined up
set open 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr open
        }
    }
}
verdict supply_pins [expr {$open == 0}] "$open supply pins on no net"

# Cells are not on rows yet after global placement, so only the grid is judged
set grid_args {}
if {$stage eq "3_3_place_gp"} {
    set grid_args -floorplanning
}
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net {*}$grid_args -error_file $out/grid_$net.rpt} message]}]
    verdict grid_$net $ok [expr {$ok ? "" : $message}]
}

# Legal placement, once the cells are legalized
if {$stage ne "3_3_place_gp"} {
    set ok [expr {![catch {check_placement -verbose -report_file_name $out/placement.rpt} message]}]
    verdict placement $ok [expr {$ok ? "" : $message}]
}

# Timing and area at this stage
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $out/setup_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/setup_path.rpt

# Spare cells with their dont_touch flags, which the DEF does not carry
set channel [open $out/spares.tsv w]
puts $channel "name\tmaster\tdont_touch\tstatus"
foreach inst [$block getInsts] {
    if {[regexp {^spare(tie)?_} [$inst getName]]} {
        puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [$inst isDoNotTouch] \
            [$inst getPlacementStatus]] \t]
    }
}
close $channel

# Netlists: one as placed, and one without scan outputs for the proof
set design $::env(DESIGN_NICKNAME)
write_verilog -remove_cells {TAPCELL*} $out/$design.v
write_def $out/$design.def
foreach port [$block getBTerms] {
    if {[string match "scan_out*" [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells {TAPCELL*} $out/$design.eq.v

puts "check: $failed failed"
if {$failed} {
    exit 1
}
