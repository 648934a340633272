# SIMD partition constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $mode"
}

set_cmd_units -time ps -capacitance fF

# Clock sclk. A speed grade sets its functional period (ps) in SCLK_FUNC_PERIOD.
set func_period 1250
if {[info exists ::env(SCLK_FUNC_PERIOD)]} {
    set func_period $::env(SCLK_FUNC_PERIOD)
}
set period [expr {$mode eq "shift" ? 10000 : $func_period}]
create_clock -name sclk -period $period [get_ports sclk]
set_clock_uncertainty -setup 38 [get_clocks sclk]
set_clock_uncertainty -hold 8 [get_clocks sclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file macros have a typical view only, so they get twice the
# derate of the cells around them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Scan enable, held in each sign-off mode. The layout flow sets SCAN_EN_FREE
# so that hold repair also sees the shift paths, which one SDC then covers.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    if {$mode eq "func"} {
        # Functional mode: no scan shift, and the clock gate follows clock_en
        set_case_analysis 0 [get_ports scan_en]
    } else {
        # Shift mode: every flop takes scan_in, and the clock gate is open
        set_case_analysis 1 [get_ports scan_en]
    }
}

# Drivers and loads at the partition boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival sclk]
set inputs [delete_from_list [all_inputs] [get_ports sclk]]
set_input_delay {*}$outside -max 700 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 700 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
