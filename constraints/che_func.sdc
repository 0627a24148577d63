# Binnacle-CHE constraints

# Pick the mode. The shift and flow files set ::che_sdc_mode and source this one, which gives func when read alone.
if {[info exists ::che_sdc_mode]} {
    set che_mode $::che_sdc_mode
    unset ::che_sdc_mode
} else {
    set che_mode func
}

# The core period of func mode is the speed grade's: 625 ps (1.6 GHz) unless CORE_PERIOD_PS, a Tcl or
# environment variable, gives another, such as 680 for the 1.47 GHz grade. Shift mode runs at the ring's 5 ns.
if {[info exists ::CORE_PERIOD_PS]} {
    set grade_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set grade_period $::env(CORE_PERIOD_PS)
} else {
    set grade_period 625
}
if {$che_mode eq "shift"} {
    set core_period 5000
} else {
    set core_period $grade_period
}
set ring_period 5000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

if {$che_mode eq "shift"} {
    set_clock_uncertainty -setup 150 [get_clocks {core_clk ring_clk}]
    set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]
} else {
    set_clock_uncertainty -setup 20 [get_clocks core_clk]
    set_clock_uncertainty -setup 150 [get_clocks ring_clk]
    set_clock_uncertainty -hold 10 [get_clocks ring_clk]
    if {$che_mode eq "flow"} {
        # Use the shift mode's 10 ps of hold uncertainty on core_clk too, because the flow repairs hold on the
        # scan paths with this one file.
        set_clock_uncertainty -hold 10 [get_clocks core_clk]
    } else {
        set_clock_uncertainty -hold 8 [get_clocks core_clk]
    }
}

# Test mode pins
set scan_value [expr {$che_mode eq "shift" ? 1 : 0}]

# Hold scan_mode at its mode value. It bypasses the reset synchronizers, which only the tester may do.
set_case_analysis $scan_value [get_ports scan_mode]

if {$che_mode ne "flow"} {
    # Hold scan_en at its mode value. The flow leaves it free so that repair sees the shift paths and buffers it.
    set_case_analysis $scan_value [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {atom_tvalid atom_tdata[*] atom_tlast}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macros by 10%, because their Liberty has a typical view only.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64 */fakeram_32x46}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set ring_ref [at_mean_arrival ring_clk]

if {$che_mode eq "shift"} {
    set pilot_budget 2200
    set atom_budget 2200
    set ring_budget 2200
    set core_scan_budget 2200
} else {
    set pilot_budget 270
    set atom_budget 340
    set ring_budget 2200
    # The specification gives the scan ports 340 ps in func mode, whatever the core period.
    set core_scan_budget 340
}
set ring_scan_budget [expr {$che_mode eq "shift" ? 2200 : 340}]

# core_clk: pilot stream, west edge
set pilot_inputs [get_ports {pilot_tvalid pilot_tdata[*] pilot_tlast}]
set_input_delay {*}$core_ref -max $pilot_budget $pilot_inputs
set_input_delay {*}$core_ref -min 0 $pilot_inputs
set_output_delay {*}$core_ref -max $pilot_budget [get_ports pilot_tready]
set_output_delay {*}$core_ref -min 0 [get_ports pilot_tready]

# core_clk: atom stream, east edge
set atom_outputs [get_ports {atom_tvalid atom_tdata[*] atom_tlast}]
set_input_delay {*}$core_ref -max $atom_budget [get_ports atom_tready]
set_input_delay {*}$core_ref -min 0 [get_ports atom_tready]
set_output_delay {*}$core_ref -max $atom_budget $atom_outputs
set_output_delay {*}$core_ref -min 0 $atom_outputs

# core_clk: scan chains 0 to 14
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14]}]
set_input_delay {*}$core_ref -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_ref -min 0 $core_scan_inputs
set_output_delay {*}$core_ref -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_ref -min 0 $core_scan_outputs

# core_clk: test pins
if {$che_mode eq "flow"} {
    # Give the free scan enable no external delay in the flow. It changes only between shift and capture, so
    # it has no func-mode budget. No sign-off mode times it, since both hold it by case analysis, and the scan
    # enable check bounds it instead, from the pin to every scan enable at one shift period.
    set_input_delay {*}$core_ref -max 0 [get_ports {scan_en scan_mode}]
} else {
    set_input_delay {*}$core_ref -max $core_scan_budget [get_ports {scan_en scan_mode}]
}
set_input_delay {*}$core_ref -min 0 [get_ports {scan_en scan_mode}]

# ring_clk: register ring, south edge
set ring_inputs [get_ports {ring_in_valid ring_in_start ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_start ring_out_data[*]}]
set_input_delay {*}$ring_ref -max $ring_budget $ring_inputs
set_input_delay {*}$ring_ref -min 0 $ring_inputs
set_output_delay {*}$ring_ref -max $ring_budget $ring_outputs
set_output_delay {*}$ring_ref -min 0 $ring_outputs

# ring_clk: scan chain 15
# Give chain 15 the scan ports' func budget, although its clock is the ring's, because the chip's test controller
# drives every scan port from across the die.
set_input_delay {*}$ring_ref -max $ring_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_ref -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_ref -max $ring_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_ref -min 0 [get_ports {scan_out[15]}]

# Crossings between core_clk and ring_clk
# Bound every crossing at one core period. The two clocks have no phase relation. Each crossing enters a
# two-stage synchronizer, or carries data that is held until a synchronized request or acknowledge has
# passed, so the data needs only to arrive ahead of that qualifier.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
# Drop the hold check of the same crossing, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Bound the ring-to-core crossings alike, for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# Drop their hold check, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

if {$che_mode eq "flow"} {
    # Leave the scan enable's paths into the ring domain out of the flow's crossing bound. Its input delay
    # counts from the core clock's mean arrival, so the bound cannot hold. Every sign-off mode holds scan_en
    # by case analysis, so the scan enable check bounds these paths instead.
    set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# Resets
# Bound core_rst_n at one core period. It is asynchronous and reaches only the first stage of its
# synchronizer, whose outputs are timed like any register's, so the bound only keeps the pin's wire short.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# Drop the hold checks of core_rst_n, which has no phase relation to core_clk.
set_false_path -hold -from [get_ports core_rst_n]
# Bound ring_rst_n at one ring period, for the same reason in the ring domain.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# Drop the hold checks of ring_rst_n, which has no phase relation to ring_clk.
set_false_path -hold -from [get_ports ring_rst_n]
