# Scan enable settle check

# Read one corner of the routed block with the flow's parasitics and the shift constraints. Run one corner in
# each session, since a session with both gives the fast corner the slow delays.
source flow/settings.tcl
set corner $::env(SCAN_ENABLE_CORNER)
set code [dict get {ss SS ff FF} $corner]
set bound 5000
if {[info exists ::env(SCAN_ENABLE_BOUND_PS)]} {
    set bound $::env(SCAN_ENABLE_BOUND_PS)
}
foreach group $cell_groups {
    foreach vt $vt_names {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib*]] 0]
    }
}
foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $results_dir/8_final.odb
if {![file exists $results_dir/che.spef]} {
    puts "scan enable check: FAIL, no parasitics in $results_dir"
    exit 1
}
read_spef $results_dir/che.spef
set ::clock_tree_built 1
read_sdc constraints/che_shift.sdc
set_propagated_clock [all_clocks]
puts "scan enable check at $code on $results_dir: bound $bound ps from the pin"

# Gather every scan enable and clock gate test enable that the pin reaches, which is each SE pin but the
# spares' and the SRAM clock gates', which are tied low
set block [ord::get_db_block]
set enable_pins {}
set plain_pins {}
set tied 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    set tie_driven 0
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            set tie_driven 1
        }
    }
    if {$tie_driven} {
        incr tied
        continue
    }
    lappend enable_pins [$inst getName]/SE
    lappend plain_pins [string map {\\ {}} [$inst getName]]/SE
}
set pin_count [llength $enable_pins]
puts "scan enable check: $pin_count enable pins, $tied more tied off"
if {$pin_count == 0} {
    puts "scan enable check: FAIL, no enable pins found"
    exit 1
}

# Lift the case analysis of the pin and bound it from the pin itself, with no budget in front
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_pins $enable_pins] $bound

# List every enable pin with its slack
with_output_to_variable text {
    report_checks -from [get_ports scan_en] -path_delay max -format end -group_path_count [expr {$pin_count + 10}] \
        -endpoint_path_count 1 -digits 1
}
set checked 0
set worst_slack {}
set worst_pin {}
set failed 0
set seen [dict create]
foreach line [split $text \n] {
    if {[regexp {^(\S+/SE) \(\S+\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin required arrival slack]} {
        if {[dict exists $seen $pin] || $pin ni $plain_pins} {
            continue
        }
        dict set seen $pin 1
        incr checked
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
            set worst_pin $pin
            set worst_arrival $arrival
        }
        if {$slack < 0} {
            incr failed
        }
    }
}

foreach pin $enable_pins {
    if {![dict exists $seen [string map {\\ {}} $pin]]} {
        puts "scan enable check: not timed $pin ([[[$block findInst [file dirname $pin]] getMaster] getName])"
    }
}
if {$checked == 0} {
    puts "scan enable check: FAIL at $code, no enable pin in the report"
    exit 1
}

# Show the worst path
report_checks -from [get_ports scan_en] -to [get_pins $worst_pin] -path_delay max -digits 1 -fields {slew cap fanout}

puts [format "scan enable check: %d of %d enable pins timed, worst %s at %.1f ps (slack %.1f ps), %d over the bound" \
    $checked $pin_count $worst_pin $worst_arrival $worst_slack $failed]
if {$checked != $pin_count || $failed > 0} {
    puts "scan enable check: FAIL at $code"
    exit 1
}
puts "scan enable check: PASS at $code"
