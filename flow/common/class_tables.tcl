# Worst slack by path class

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLASS_TABLES_DB)

set session $::env(CLASS_TABLES_SESSION)
if {$session ni {func shift free}} {
    error "class tables: CLASS_TABLES_SESSION is $session, not func, shift or free"
}
set corners $::env(CORNERS)
set out $::env(CLASS_TABLES_DIR)
file mkdir $out $out/paths

# Read the constraints of the session. The sign-off modes read the level's
# SDC with scan_en held, so that its port budgets count from a reference
# register picked on this tree. The free session reads the SDC that the
# stage wrote, which is what the flow itself timed.
proc read_constraints {} {
    global session
    if {$session eq "free"} {
        read_sdc $::env(CLASS_TABLES_FLOW_SDC)
        set_propagated_clock [all_clocks]
        return
    }
    set ::env(SIGNOFF_MODE) $session
    set ::env(SCAN_EN_FREE) 0
    set ::clock_tree_built 1
    read_sdc $::env(LEVEL_SDC_FILE)
}

# Estimate parasitics from placement, or read the stage's extraction per corner
proc read_parasitics {} {
    global corners parasitics
    if {$parasitics eq "estimate"} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        return
    }
    foreach corner $corners {
        set spef [string map [list {{corner}} [expr {$corner eq "slow" ? "SS" : "FF"}]] $parasitics]
        if {![file exists $spef]} {
            error "class tables: no parasitics $spef"
        }
        read_spef -corner $corner $spef
    }
}

# Load parasitics ahead of the constraints, since the reference register is
# picked from the clock arrivals that they give. Estimates tell clock nets
# from the clocks, so there the constraints are read once before them too.
# The parasitics are read once more after the constraints, because a port
# load set after them can be timed without its wire.
set parasitics $::env(CLASS_TABLES_PARASITICS)
if {$parasitics eq "estimate"} {
    read_constraints
}
read_parasitics
read_constraints
read_parasitics

# Path classes, first match wins. Each rule holds a start pattern, an end
# pattern and an end clock; scripts/correlation.py applies the same rules to
# sign-off's endpoints, and stops where the two disagree.
set level top
set rules {
    scan_in_ports          {^scan_in}              {}                      {}
    srst_n_inputs          {^srst_n$}              {}                      {}
    port_inputs            {^[^/]+$}               {}                      {}
    scan_out_ports         {}                      {^scan_out}             {}
    port_outputs           {}                      {^[^/]+$}               {}
    partition_scan_inputs  {}                      {^u_simd[0-9]+/scan_in} {}
    partition_inputs       {}                      {^u_simd[0-9]+/}        {}
    partition_scan_outputs {^u_simd[0-9]+/scan_out} {}                     {}
    partition_outputs      {^u_simd[0-9]+/}        {}                      {}
    sram_inputs            {}                      {u_macro/}              {}
    sram_outputs           {u_macro/}              {}                      {}
    clock_gate_enables     {}                      {/ENA$}                 {}
    refclk_registers       {}                      {}                      refclk
    scan_shift             {}                      {/SI$}                  {}
    issue                  {}                      {^g_issue}              {}
    load_return            {}                      {^u_load\.}             {}
    store_path             {}                      {^u_store\.}            {}
    register_to_register   {}                      {}                      {}
}
if {![llength [get_cells -quiet u_simd*]]} {
    set level partition
    set rules {
        scan_in_ports          {^scan_in}    {}            {}
        port_inputs            {^[^/]+$}     {}            {}
        scan_out_ports         {}            {^scan_out}   {}
        port_outputs           {}            {^[^/]+$}     {}
        register_file_write    {}            {u_macro/}    {}
        register_file_read     {u_macro/}    {}            {}
        clock_gate_enables     {}            {/ENA$}       {}
        scan_shift             {}            {/SI$}        {}
        fma_stage1_multiply    {}            {u_fma\.s1_}  {}
        fma_stage2_align_add   {}            {u_fma\.s2_}  {}
        fma_stage3_normalize   {}            {u_fma\.s3_}  {}
        fma_stage4_round       {u_fma\.s3_}  {}            {}
        register_to_register   {}            {}            {}
    }
}

# Class of a path from its start, end and end clock
proc path_class {start end clock} {
    foreach {name start_pattern end_pattern end_clock} $::rules {
        if {($start_pattern eq "" || [regexp $start_pattern $start])
            && ($end_pattern eq "" || [regexp $end_pattern $end])
            && ($end_clock eq "" || $end_clock eq $clock)} {
            return $name
        }
    }
    error "class tables: no class for $start -> $end"
}

# Start, end and end clock of a path
proc path_names {path} {
    set clock [get_property $path endpoint_clock]
    list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]
}

# Write the full report of one path
proc report_path {file side start end} {
    set from [expr {[llength [get_ports -quiet $start]] ? "-from" : "-through"}]
    report_checks $from $start -to $end -path_delay $side -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $file
}

# Worst setup and hold paths of the flow's own constraints
if {$session eq "free"} {
    set table [open $out/free.tsv w]
    puts $table [join [list session $session $corners $level $parasitics $::env(CLASS_TABLES_DB)] \t]
    foreach {check side corner} {setup max slow hold min fast} {
        set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "class tables: no $check path with the flow's constraints"
        }
        set path [lindex $paths 0]
        lassign [path_names $path] start end clock
        set slack [get_property $path slack]
        puts $table [join [list worst $check $corner [format %.2f $slack] $start $end $clock] \t]
        puts [format "class tables: free  %-5s %8.1f ps  %s -> %s" $check $slack $start $end]
        report_path $out/paths/free_$check.rpt $side $start $end
    }
    puts $table end
    close $table
    exit
}

if {[llength $corners] != 1} {
    error "class tables: a sign-off mode loads one corner, not $corners"
}
set check [expr {$corners eq "slow" ? "setup" : "hold"}]
set side [expr {$check eq "setup" ? "max" : "min"}]
set table [open $out/${session}_$check.tsv w]
puts $table [join [list session $session $corners $level $parasitics $::env(CLASS_TABLES_DB)] \t]

# Log the reference register that each clock's port budgets count from
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pick [at_mean_arrival $name]
    set at [lsearch -exact $pick -reference_pin]
    if {$at < 0} {
        error "class tables: $name has no reference register, so the tree is not seen"
    }
    set pin [lindex $pick $at+1]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "class tables: no rising $name arrival at [get_full_name $pin]"
    }
    set arrival [expr {($early + $late) / 2}]
    set mean [mean_clock_arrival $name]
    puts $table [join [list reference $name [get_full_name $pin] [format %.3f $arrival] [format %.3f $mean]] \t]
    puts [format "class tables: %s %s reference %s at %.1f ps, mean %.1f ps" $session $name [get_full_name $pin] $arrival $mean]
}

# Worst path of every endpoint, by class
set worst {}
foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    lassign [path_names $path] start end clock
    set slack [get_property $path slack]
    set class [path_class $start $end $clock]
    puts $table [join [list endpoint $class [format %.3f $slack] $clock $end $start] \t]
    if {![dict exists $worst $class]} {
        dict set worst $class [list 0 $slack $start $end]
    }
    lassign [dict get $worst $class] count least least_start least_end
    incr count
    if {$slack < $least} {
        lassign [list $slack $start $end] least least_start least_end
    }
    dict set worst $class [list $count $least $least_start $least_end]
}

# Class table, in the order of the rules
foreach {name start_pattern end_pattern end_clock} $rules {
    if {![dict exists $worst $name]} {
        puts $table [join [list class $name 0 {} {} {}] \t]
        puts [format "class tables: %-5s %-5s %-24s no path" $session $check $name]
        continue
    }
    lassign [dict get $worst $name] count least start end
    puts $table [join [list class $name $count [format %.3f $least] $start $end] \t]
    puts [format "class tables: %-5s %-5s %-24s %8.1f ps  %5d ends  %s -> %s" $session $check $name $least $count $start $end]
    report_path $out/paths/${session}_${check}_$name.rpt $side $start $end
}

# Whether this mode times the worst paths of the flow's own constraints
set free_file $out/free.tsv
if {![file exists $free_file]} {
    error "class tables: $free_file is missing, so the free session must run first"
}
set channel [open $free_file]
foreach line [split [read $channel] \n] {
    lassign [split $line \t] kind free_check corner free_slack start end
    if {$kind ne "worst" || $free_check ne $check} {
        continue
    }
    set from [expr {[llength [get_ports -quiet $start]] ? "-from" : "-through"}]
    set paths [find_timing_paths $from $start -to $end -path_delay $side]
    if {[llength $paths]} {
        set slack [format %.3f [get_property [lindex $paths 0] slack]]
        puts $table [join [list free $check timed $slack $start $end] \t]
        puts "class tables: $session times the flow's worst $check path, slack $slack ps"
    } else {
        puts $table [join [list free $check untimed {} $start $end] \t]
        puts "class tables: $session does not time the flow's worst $check path $start -> $end"
    }
}
close $channel

puts $table end
close $table
