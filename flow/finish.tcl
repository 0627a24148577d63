# Binnacle-CHE finish and hand-off views

source [file join [file dirname [info script]] common.tcl]

# Write one corner's timing view in a session of its own, because a session with both corners gives the fast
# view the slow clock-to-output delays
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set code [dict get {slow ss fast ff} $corner]
    define_corners $corner
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
    read_db $results_dir/8_final.odb
    set_wire_values
    read_spef -corner $corner $results_dir/8_final.spef
    set ::clock_tree_built 1
    read_sdc $results_dir/che_view.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -corner $corner -library_name che_$code $results_dir/che_$code.lib
    puts "wrote $results_dir/che_$code.lib"
    exit
}

open_stage 7_eco spef

# Fill what the ECO left open
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the sign-off layout before extraction, which drops the router's patches
save_stage 8_final
write_def $results_dir/8_final.def

# Write the netlist without fill, decap and tap cells
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $results_dir/che.v
write_abstract_lef -bloat_occupied_layers $results_dir/che.lef

# Extract and write the parasitics and constraints
extract_stage 8_final
file copy -force $results_dir/8_final.spef $results_dir/che.spef
write_sdc $results_dir/che.sdc
report_stage 8_final
source [file join [file dirname [info script]] ir_drop.tcl]

# Write the views' constraints without set_driving_cell, whose cell delay a timing model would count into
# every arc
set channel [open $view_sdc]
set lines [split [read $channel] \n]
close $channel
set channel [open $results_dir/che_view.sdc w]
foreach line $lines {
    if {![string match {set_driving_cell *} [string trimleft $line]]} {
        puts $channel $line
    }
}
close $channel

# Write the slow and fast timing views, each in a new session of this tool
foreach corner {slow fast} {
    set env(VIEW_CORNER) $corner
    puts [exec [info nameofexecutable] -exit -threads $thread_count [info script] 2>@1]
    unset env(VIEW_CORNER)
}
