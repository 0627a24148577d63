# Binnacle-CHE layout stage helpers

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $results_dir

proc liberty_files {corner} {
    global platform_dir vt_names cell_groups macro_masters
    set code [dict get {slow SS fast FF} $corner]
    set files {}
    foreach vt $vt_names {
        foreach group $cell_groups {
            lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib*]] 0]
        }
    }
    foreach master $macro_masters {
        lappend files $platform_dir/lib/NLDM/$master.lib
    }
    return $files
}

proc read_libraries {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file [liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}

proc set_wire_values {} {
    global platform_dir clock_wire_layer m8_resistance m9_resistance
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1.0e-01
    set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1.0e-01
    set_wire_rc -clock -layer $clock_wire_layer
}

# Read a saved stage with its libraries and constraints. Behind the clock tree, time with propagated clocks
# and read the constraints again once parasitics exist, so that the port budgets follow the tree.
proc open_stage {stage {parasitics none}} {
    global results_dir flow_sdc dont_use_cells signal_layers clock_layers platform_dir
    read_libraries
    read_db $results_dir/$stage.odb
    read_sdc $flow_sdc
    set_wire_values
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {$parasitics ne "none"} {
        set_propagated_clock [all_clocks]
        load_parasitics $parasitics $stage
        set ::clock_tree_built 1
        read_sdc $flow_sdc
        set_propagated_clock [all_clocks]
    }
    puts "opened $stage"
}

# Estimate parasitics, or read those extracted after a stage was saved
proc load_parasitics {parasitics {stage ""}} {
    global results_dir
    switch $parasitics {
        placement {
            estimate_parasitics -placement
        }
        global {
            estimate_parasitics -global_routing
        }
        spef {
            foreach corner {slow fast} {
                read_spef -corner $corner $results_dir/$stage.spef
            }
        }
    }
}

# Extract a saved stage for timing. Extraction drops the router's patches, so save the stage before it.
proc extract_stage {stage} {
    global results_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results_dir/$stage.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $results_dir/$stage.spef
    }
}

proc save_stage {stage} {
    global results_dir
    write_db $results_dir/$stage.odb
    write_sdc $results_dir/$stage.sdc
    puts "saved $results_dir/$stage.odb"
}

# Source a tool hook from FLOW_HOOKS when one exists for this point
proc run_hook {point} {
    if {[info exists ::env(FLOW_HOOKS)]} {
        set hook [file join $::env(FLOW_HOOKS) $point.tcl]
        if {[file exists $hook]} {
            puts "hook $hook"
            uplevel #0 [list source $hook]
        }
    }
}

proc report_stage {stage} {
    global results_dir
    set report $results_dir/$stage.rpt
    puts "timing after $stage"
    foreach corner {slow fast} {
        set setup [sta::worst_slack -max -corner [sta::find_corner $corner]]
        set hold [sta::worst_slack -min -corner [sta::find_corner $corner]]
        puts [format "  %-5s setup wns %8.1f ps  hold wns %8.1f ps" $corner $setup $hold]
    }
    puts [format "  setup tns %.1f ps  hold tns %.1f ps" [total_negative_slack -max] [total_negative_slack -min]]
    report_design_area
    with_output_to_variable text {
        report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
        report_checks -path_delay min -group_path_count 3 -digits 1
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set channel [open $report w]
    puts $channel $text
    close $channel
}

# Macro instances of one master whose name matches a pattern
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Bar SLVT from later repairs once its share of the logic cells nears the limit
proc guard_slvt {} {
    global slvt_limit_pct slvt_guard_pct
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            continue
        }
        incr total
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
    if {$share >= $slvt_guard_pct} {
        set_dont_use {*_ASAP7_75t_SL}
        puts [format "SLVT at %.1f %% of %d cells: barred from further repair (limit %.0f %%)" $share $total $slvt_limit_pct]
    } else {
        puts [format "SLVT at %.1f %% of %d cells (limit %.0f %%)" $share $total $slvt_limit_pct]
    }
}
