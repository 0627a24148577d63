# Binnacle-CHE routed ECO

source [file join [file dirname [info script]] common.tcl]
open_stage 6_route spef
report_stage 7_0_before_eco

set block [ord::get_db_block]

# Note each cell's master, place and nets before the repair
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
set before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend names [$net getName]
        }
    }
    dict set nets_before [$inst getName] $names
}

# Repair the remaining slew, setup and hold violations on the routed design
remove_fillers
global_route -start_incremental
repair_design
guard_slvt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Remove the wires of every net that touches a new, resized, moved or removed cell, so that the router redoes them
set touched [dict create]
set seen [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name names} $nets_before {
    if {![dict exists $seen $name]} {
        foreach net_name $names {
            dict set touched $net_name 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: [dict size $touched] nets touched, $rerouted routed nets to route again"

# Route the touched nets and fill again
global_route -end_incremental
detailed_route -output_drc $results_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 7_eco
extract_stage 7_eco
report_stage 7_eco
