# Clock reference of the port budgets

# Read one corner of the routed block with the flow's parasitics and the func constraints. Run one corner in
# each session, since a session with both gives the fast corner the slow clock delays.
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(CLOCK_REFERENCE_CORNER)
set code [dict get {ss SS ff FF} $corner]
foreach group $cell_groups {
    foreach vt $vt_names {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib*]] 0]
    }
}
foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $results_dir/8_final.odb
read_spef $results_dir/che.spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Find the register nearest the mean arrival, as the constraints' budgets do, and its early and late arrival
proc rise_arrival {pin clock} {
    with_output_to_variable text {
        report_arrival -digits 6 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

set channel [open $results_dir/che_clock_$corner.tsv w]
puts $channel "clock\tcorner\tmean_ps\treference\tearly_ps\tlate_ps"
foreach clock {core_clk ring_clk} {
    set mean [mean_clock_arrival $clock]

    # Take the mean in ps, since some timers give it in seconds
    if {abs($mean) < 1e-6} {
        set mean [expr {$mean * 1e12}]
    }
    set reference [at_mean_arrival $clock]
    set at [lsearch $reference -reference_pin]
    if {$at < 0} {
        error "no reference register for $clock"
    }
    set pin [lindex $reference $at+1]
    lassign [rise_arrival $pin $clock] early late
    puts $channel [join [list $clock $code [format %.2f $mean] [get_full_name $pin] \
        [format %.2f $early] [format %.2f $late]] \t]
    puts [format "clock reference: %s at %s, mean %.1f ps, %s from %.1f to %.1f ps" $clock $code \
        $mean [get_full_name $pin] $early $late]
}
close $channel
