# Top-level timing of the che views

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}

# Read the driver's library, the model and a top of one instance
set code [dict get {ss SS ff FF} $corner]
read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${code}_nldm_2*.lib*]] 0]
read_liberty $::env(VIEWS_LIB)
read_verilog $::env(VIEWS_TOP)
link_design che_top
puts "top timing: $::env(VIEWS_LIB) at $code in mode $mode"

# Clocks, at the grade that VIEWS_CORE_PERIOD_PS gives in func mode (680 ps by default)
if {$mode eq "shift"} {
    set core_period 5000
} elseif {[info exists ::env(VIEWS_CORE_PERIOD_PS)]} {
    set core_period $::env(VIEWS_CORE_PERIOD_PS)
} else {
    set core_period 680
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
    set_clock_uncertainty -setup 150 [get_clocks {core_clk ring_clk}]
    set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]
} else {
    set_clock_uncertainty -setup 20 [get_clocks core_clk]
    set_clock_uncertainty -hold 8 [get_clocks core_clk]
    set_clock_uncertainty -setup 150 [get_clocks ring_clk]
    set_clock_uncertainty -hold 10 [get_clocks ring_clk]
}

# Leave out paths between the two clocks, which have no phase relation. Every crossing lies inside the block.
set_clock_groups -asynchronous -group core_clk -group ring_clk

# Hold the test pins at the mode's value
set scan_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $scan_value [get_ports {scan_en scan_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {atom_tvalid atom_tdata[*] atom_tlast}]

# Derate the top as the block's own constraints do, because the views' delay arcs are nominal. The setup and
# hold arcs of the views already hold the block's derates, and a cell delay derate leaves them alone.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Show the earliest and latest clock arrival at the block's registers, from the model's clock tree arcs
proc model_latency {clock} {
    with_output_to_variable text {
        report_clock_latency -include_internal_latency -clock $clock -digits 3
    }
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
        error "no clock tree latency for $clock in the model"
    }
    list $early $late
}

foreach clock {core_clk ring_clk} {
    puts [format "top timing: %s reaches the registers from %.1f to %.1f ps in the model" $clock {*}[model_latency $clock]]
}

# Read the arrival of the register that the budgets count from, early and late, from the views' clock table
set reference {}
set channel [open $::env(VIEWS_REFERENCE)]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] clock row_corner mean register early late
    if {$row_corner eq $code} {
        dict set reference $clock [list $early $late]
        puts [format "top timing: %s budgets count from %s, %.1f ps early and %.1f ps late (mean %.1f ps)" \
            $clock $register $early $late $mean]
    }
}
close $channel
foreach clock {core_clk ring_clk} {
    if {![dict exists $reference $clock]} {
        error "no $clock reference at $code in $::env(VIEWS_REFERENCE)"
    }
}

# Count each budget from the reference register's clock, late on the setup side and early on the hold side, as
# the block's sign-off does
proc port_budget {clock arrival budget inputs outputs} {
    lassign $arrival early late
    set applied {}
    if {[llength $inputs]} {
        set_input_delay -clock $clock -max [expr {$budget + $late}] $inputs
        set_input_delay -clock $clock -min $early $inputs
    }
    if {[llength $outputs]} {
        set_output_delay -clock $clock -max [expr {$budget - $late}] $outputs
        set_output_delay -clock $clock -min [expr {-$early}] $outputs
    }
    foreach port [concat $inputs $outputs] {
        lappend applied [get_full_name $port] [list $clock $budget]
    }
    return $applied
}

if {$mode eq "shift"} {
    set pilot_budget 2200
    set atom_budget 2200
    set scan_budget 2200
} else {
    set pilot_budget 270
    set atom_budget 340
    set scan_budget 340
}
set ring_budget 2200
set budgets {}

# core_clk: pilot stream
lappend budgets {*}[port_budget core_clk [dict get $reference core_clk] $pilot_budget \
    [get_ports {pilot_tvalid pilot_tdata[*] pilot_tlast}] [get_ports pilot_tready]]

# core_clk: atom stream
lappend budgets {*}[port_budget core_clk [dict get $reference core_clk] $atom_budget \
    [get_ports atom_tready] [get_ports {atom_tvalid atom_tdata[*] atom_tlast}]]

# core_clk: scan chains 0 to 14
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
lappend budgets {*}[port_budget core_clk [dict get $reference core_clk] $scan_budget $core_scan_in $core_scan_out]

# ring_clk: register ring
lappend budgets {*}[port_budget ring_clk [dict get $reference ring_clk] $ring_budget \
    [get_ports {ring_in_valid ring_in_start ring_in_data[*]}] [get_ports {ring_out_valid ring_out_start ring_out_data[*]}]]

# ring_clk: scan chain 15
lappend budgets {*}[port_budget ring_clk [dict get $reference ring_clk] $scan_budget \
    [get_ports {scan_in[15]}] [get_ports {scan_out[15]}]]

# Write the worst setup and hold slack of each port that has a budget
set channel [open $::env(VIEWS_REPORT) w]
puts $channel "port\tdirection\tclock\tbudget_ps\tsetup_ps\thold_ps"
dict for {name applied} $budgets {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
        set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
        if {[llength $ends]} {
            lappend slacks [format %.2f [get_property [lindex $ends 0] slack]]
        } else {
            lappend slacks -
        }
    }
    puts $channel [join [list $name $direction {*}$applied {*}$slacks] \t]
}
close $channel
report_checks -path_delay min_max -group_path_count 2 -format full_clock_expanded -digits 2

# Report the paths of the ports named in VIEWS_PATH_PORTS in full
if {[info exists ::env(VIEWS_PATH_PORTS)]} {
    foreach name $::env(VIEWS_PATH_PORTS) {
        set port [get_ports $name]
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        report_checks $side $port -path_delay min_max -format full_clock_expanded -digits 2 \
            -fields {slew cap input_pins}
    }
}
puts "top timing: wrote $::env(VIEWS_REPORT)"
