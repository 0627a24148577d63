# Binnacle-CHE static IR drop

# Take each macro's power from the locked limits
set macro_power {}
set channel [open $limits_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts]} {
        dict set macro_power $master [expr {$milliwatts * 1e-3}]
    }
}
close $channel
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        foreach corner {slow fast} {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner $corner
        }
    }
}

# Give every net the same switching activity, because propagated activity overstates the multipliers
set_power_activity -global -activity $ir_activity

# Feed both nets at the M9 straps and find the worst drop at any cell pin
set ir_failed 0
foreach net {VDD VSS} {
    set voltage_file $results_dir/ir_$net.csv
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}] -corner slow
    analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $voltage_file
    set worst 0.0
    set channel [open $voltage_file]
    gets $channel
    while {[gets $channel line] >= 0} {
        set volts [lindex [split $line ,] end]
        if {![string is double -strict $volts]} {
            continue
        }
        set drop [expr {$net eq "VDD" ? $supply_voltage - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
        }
    }
    close $channel
    set percent [expr {100.0 * $worst / $supply_voltage}]
    puts [format "IR drop on %s: %.2f mV, %.2f %% of %.2f V (limit %.1f %%)" \
        $net [expr {$worst * 1e3}] $percent $supply_voltage $ir_limit_pct]
    if {$percent > $ir_limit_pct} {
        set ir_failed 1
    }
}
if {$ir_failed} {
    puts "IR drop over the limit"
}
