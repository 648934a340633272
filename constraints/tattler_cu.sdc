# Tattler-CU top constraints

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "tattler_cu.sdc: unknown mode $mode"
}

set_cmd_units -time ps -capacitance fF

# Clocks. A speed grade sets the functional sclk period (ps) in SCLK_FUNC_PERIOD.
set func_period 1250
if {[info exists ::env(SCLK_FUNC_PERIOD)]} {
    set func_period $::env(SCLK_FUNC_PERIOD)
}
if {$mode eq "shift"} {
    set sclk_period 10000
} else {
    set sclk_period $func_period
}
set refclk_period 10000
create_clock -name sclk -period $sclk_period [get_ports sclk]
create_clock -name refclk -period $refclk_period [get_ports refclk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs get a 10% derate at every corner.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan enable held by mode. The layout flow sets SCAN_EN_FREE, so that the enable gets its
# buffer tree and the shift paths get hold repair along with the functional ones.
set free_scan_en [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {$mode eq "shift"} {
    # Every register shifts
    set_case_analysis 1 [get_ports scan_en]
} elseif {!$free_scan_en} {
    # Scan muxes pass functional data
    set_case_analysis 0 [get_ports scan_en]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set sclk_edge [at_mean_arrival sclk]
set refclk_edge [at_mean_arrival refclk]

# Reset and dispatch (sclk, north edge)
set north_inputs [get_ports {srst_n disp_valid disp_op[*]}]
set_input_delay {*}$sclk_edge -max 560 $north_inputs
set_input_delay {*}$sclk_edge -min 0 $north_inputs
set_output_delay {*}$sclk_edge -max 560 [get_ports disp_ready]
set_output_delay {*}$sclk_edge -min 0 [get_ports disp_ready]

# Completion (sclk, north edge)
set completion [get_ports {cmp_done[*] cmp_fault[*] cmp_load[*]}]
set_output_delay {*}$sclk_edge -max 500 $completion
set_output_delay {*}$sclk_edge -min 0 $completion

# Load return (sclk, south edge)
set load_inputs [get_ports {ld_valid ld_wave[*] ld_vgpr[*] ld_data[*]}]
set_input_delay {*}$sclk_edge -max 625 $load_inputs
set_input_delay {*}$sclk_edge -min 0 $load_inputs
set_output_delay {*}$sclk_edge -max 625 [get_ports ld_credit]
set_output_delay {*}$sclk_edge -min 0 [get_ports ld_credit]

# Store and load requests (sclk, south edge)
set request_outputs [get_ports {st_valid st_load st_wave[*] st_vgpr[*] st_addr[*] st_data[*]}]
set_output_delay {*}$sclk_edge -max 625 $request_outputs
set_output_delay {*}$sclk_edge -min 0 $request_outputs
set_input_delay {*}$sclk_edge -max 625 [get_ports st_ready]
set_input_delay {*}$sclk_edge -min 0 [get_ports st_ready]

# Reset and power-manager status (refclk, west edge)
set_input_delay {*}$refclk_edge -max 4000 [get_ports refrst_n]
set_input_delay {*}$refclk_edge -min 0 [get_ports refrst_n]
set status_outputs [get_ports {pm_idle pm_idle_count[*]}]
set_output_delay {*}$refclk_edge -max 4000 $status_outputs
set_output_delay {*}$refclk_edge -min 0 $status_outputs

# Scan ports (west edge). Chains 0 to 26 run on sclk (0 to 15 through the
# partitions, 16 to 26 through the top's own registers) and chain 27 on
# refclk, and each port gets a fifth of its clock's period in every mode.
set refclk_chain 27
set sclk_scan_in {}
set sclk_scan_out {}
for {set chain 0} {$chain < $refclk_chain} {incr chain} {
    lappend sclk_scan_in "scan_in\[$chain\]"
    lappend sclk_scan_out "scan_out\[$chain\]"
}
set sclk_scan_budget [expr {$sclk_period / 5}]
set_input_delay {*}$sclk_edge -max $sclk_scan_budget [get_ports $sclk_scan_in]
set_input_delay {*}$sclk_edge -min 0 [get_ports $sclk_scan_in]
set_output_delay {*}$sclk_edge -max $sclk_scan_budget [get_ports $sclk_scan_out]
set_output_delay {*}$sclk_edge -min 0 [get_ports $sclk_scan_out]

set refclk_scan_budget [expr {$refclk_period / 5}]
set_input_delay {*}$refclk_edge -max $refclk_scan_budget [get_ports "scan_in\[$refclk_chain\]"]
set_input_delay {*}$refclk_edge -min 0 [get_ports "scan_in\[$refclk_chain\]"]
set_output_delay {*}$refclk_edge -max $refclk_scan_budget [get_ports "scan_out\[$refclk_chain\]"]
set_output_delay {*}$refclk_edge -min 0 [get_ports "scan_out\[$refclk_chain\]"]

# Free scan enable of the layout flow
if {$free_scan_en} {
    set_input_delay {*}$sclk_edge -max $sclk_scan_budget [get_ports scan_en]
    set_input_delay {*}$sclk_edge -min 0 [get_ports scan_en]
}

# Crossing from sclk to refclk. In shift mode the tester drives both clocks in phase
# from one source, so there the pair is timed as one synchronous clock.
if {$mode eq "func"} {
    # The idle flag enters refclk through a two-flop synchronizer. Bound the flag's path to
    # one sclk period without clock latency, and drop its hold check because the two
    # clocks have no fixed phase.
    set_max_delay -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks refclk] $func_period
    set_false_path -hold -from [get_clocks sclk] -to [get_clocks refclk]
}
