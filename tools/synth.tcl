# Binnacle-CHE synthesis

lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir $out_dir/reports

puts "synth: $top into $out_dir"

# Read the SS libraries, LVT first, macros last
foreach vt {LVT RVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA} {
        set found [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
        read_liberty [lindex $found 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram_32x46} {
    read_liberty $lib_dir/$macro.lib
}

# Read the layout's wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {28_L_1x_220121a 28_R_1x_220121a 28_SL_1x_220121a} {
    read_lef $platform/lef/asap7sc7p5t_$lef.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram_32x46} {
    read_lef $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# Bar cells
# DFFHQx4 is barred because it has no scan twin, so every flop maps to a DFFHQN that the scan swap can replace.
# Flops stay LVT, the default flavour, and the logic takes RVT or SLVT where timing allows or needs it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Price leakage so that SLVT stays well under a quarter of the cells, leaving room for repair after placement.
# Aim at 85% of the period, because synthesis otherwise fills every path to the estimate and layout has no margin.
set_layout_estimate -figures {leak_price 0.2 aim 0.85}

# Keep registers and their names
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
read_rtl -top $top {*}$rtl_files
link_design

# Read the constraints
# An SDC of "-" times one unit alone. Its clock ports get their periods and its other ports a fifth of one.
set unit_period [expr {[info exists ::env(UNIT_PERIOD_PS)] ? $::env(UNIT_PERIOD_PS) : 680}]
if {$sdc eq "-"} {
    foreach {port period} [list core_clk $unit_period ring_clk 5000 clk $unit_period clk_i $unit_period] {
        if {[llength [get_ports -quiet $port]]} {
            create_clock -name $port -period $period [get_ports $port]
        }
    }
} else {
    read_sdc -read_dir /opt/signoff $sdc

    # Port budgets count from the registers' mean clock arrival, not from the clock pin, so the ports are
    # timed against a clock without insertion delay.
    set_clock_latency 0 [all_clocks]
}

# Synthesize
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
if {$sdc eq "-"} {
    synthesize -period $unit_period -stages $out_dir/stages
} else {
    synthesize -effort high -stages $out_dir/stages
}

# Write netlist and reports
write_netlist $out_dir/$top.v
write_register_record $out_dir/reports/registers.tsv
report_results > $out_dir/reports/results.rpt
report_cell_usage > $out_dir/reports/cells.rpt
report_design_area > $out_dir/reports/area.rpt
report_estimate -path_count 4 > $out_dir/reports/estimate.rpt
report_checks -path_count 20 > $out_dir/reports/timing.rpt
report_checks -path_count 200 -format end > $out_dir/reports/endpoints.rpt
report_check_types -violators > $out_dir/reports/drv.rpt

# Count cells by flavour
set netlist [open $out_dir/$top.v]
set text [read $netlist]
close $netlist
array set flavour {L 0 R 0 SL 0}
foreach {match suffix} [regexp -all -inline -line {^\s*\S+_ASAP7_75t_(L|R|SL)\s} $text] {
    incr flavour($suffix)
}
set macros [regexp -all -line {^\s*fakeram\S*\s} $text]
set buffers [regexp -all -line {^\s*(BUF|HB)\S*_ASAP7_75t_\S+\s} $text]
set ties [regexp -all -line {^\s*TIE\S*_ASAP7_75t_\S+\s} $text]
set total [expr {$flavour(L) + $flavour(R) + $flavour(SL)}]
set report [open $out_dir/reports/flavours.rpt w]
foreach line [list \
        "cells $total" \
        "logic_cells [expr {$total - $buffers - $ties}]" \
        "buffers $buffers" \
        "ties $ties" \
        "macros $macros" \
        "lvt $flavour(L)" \
        "rvt $flavour(R)" \
        "slvt $flavour(SL)" \
        [format "slvt_pct %.1f" [expr {$total ? 100.0 * $flavour(SL) / $total : 0}]]] {
    puts $report $line
    puts "synth: $line"
}
close $report
