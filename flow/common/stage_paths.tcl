# Worst paths of a placed or clocked level by path class

# STAGE_PATHS_DB is the stage's database. After the clock tree the SDC is
# read as the flow reads it there, at the tree's mean arrival, with
# propagated clocks; before it, clocks are ideal. Setup is reported at the
# slow corner and hold at the fast one, each path class in its own report.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_PATHS_DB)
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_EN_FREE) 0
if {$::env(STAGE_PATHS_CLOCKED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(LEVEL_SDC_FILE)
if {$::env(STAGE_PATHS_CLOCKED)} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set out $::env(STAGE_PATHS_DIR)
file mkdir $out

# Registers whose instance name matches a pattern, and their data pins
proc flops {pattern} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp $pattern $name] && [$inst findITerm D] ne "NULL"} {
            lappend cells [get_cells [string map {[ \\[ ] \\]} $name]]
        }
    }
    return $cells
}

proc flop_pins {pattern} {
    return [get_pins -of_objects [flops $pattern] -filter "direction == input && name == D"]
}

# Report one class of paths, setup at SS and hold at FF
proc report_class {name args} {
    global out
    foreach {check corner} {max slow min fast} {
        set file $out/${name}_[expr {$check eq "max" ? "setup" : "hold"}].rpt
        report_checks {*}$args -path_delay $check -corner $corner -group_path_count 1 -digits 1 > $file
        set text [read [set channel [open $file]]]
        close $channel
        # Take the worst of the path groups that the report holds
        set worst {}
        foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
            if {[regexp {^\s*(\S+).*Endpoint: (\S+).*?([-0-9.]+)\s+slack} $path -> start end slack]
                && ($worst eq {} || $slack < [lindex $worst 0])} {
                set worst [list $slack $start $end]
            }
        }
        if {[llength $worst]} {
            puts [format "stage paths: %-28s %-5s %8.1f ps  %s -> %s" $name \
                [expr {$check eq "max" ? "setup" : "hold"}] {*}$worst]
        } else {
            puts [format "stage paths: %-28s %-5s no path" $name [expr {$check eq "max" ? "setup" : "hold"}]]
        }
    }
}

# Classes of the level's paths
set inputs [delete_from_list [all_inputs] [get_ports {sclk refclk}]]
if {[llength [get_cells -quiet u_simd*]]} {
    report_class srst_n_inputs -from [get_ports srst_n]
    report_class other_inputs -from [delete_from_list $inputs [get_ports {srst_n scan_*}]]
    report_class outputs -to [delete_from_list [all_outputs] [get_ports scan_*]]
    report_class issue -to [flop_pins {^g_issue}]
    report_class load_return -to [flop_pins {^u_load\.}]
    report_class store_path -to [flop_pins {^u_store\.}]
    report_class into_partitions -to [get_pins -of_objects [get_cells u_simd*] -filter "direction == input"]
    report_class from_partitions -from [get_pins -of_objects [get_cells u_simd*] -filter "direction == output"]
} else {
    report_class fma_stage1_multiply -to [flop_pins {u_fma\.s1_}]
    report_class fma_stage2_align_add -to [flop_pins {u_fma\.s2_}]
    report_class fma_stage3_normalize -to [flop_pins {u_fma\.s3_}]
    report_class fma_stage4_round -from [flops {u_fma\.s3_}]
    report_class register_file_read -through [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == output"]
    report_class port_inputs -from [delete_from_list $inputs [get_ports scan_*]]
    report_class port_outputs -to [delete_from_list [all_outputs] [get_ports scan_*]]
}
report_worst_slack -max
report_worst_slack -min
