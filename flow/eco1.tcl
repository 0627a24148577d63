# Binnacle-CHE ECO 1 on the routed layout

source [file join [file dirname [info script]] common.tcl]
set start_dir $::env(CHE_ECO_START)
set ::eco1_target $results_dir/eco1_target.v

# Read the routed layout with its parasitics
read_libraries
read_db $start_dir/8_final.odb
read_sdc $flow_sdc
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/8_final.spef
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
report_stage 7_0_before_eco1

set block [ord::get_db_block]

# Note each cell's master, place, status and nets
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc cell_nets {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend names [$iterm getMTerm] [$net getName]
        }
    }
    return $names
}
set before [dict create]
set nets_before [dict create]
set status_before [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [cell_state $inst]
    dict set nets_before $name [cell_nets $inst]
    dict set status_before $name [$inst getPlacementStatus]
}
set fill_before 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match DECAP* [[$inst getMaster] getName]]} {
        incr fill_before
    }
}

# Take the fill out and open an incremental global route
remove_fillers
global_route -start_incremental

# Take on the patched netlist, cone by cone, in the tool's own command
run_hook eco1/netlist
if {![info exists ::eco1_net_count]} {
    error "eco1: no netlist update ran (hook eco1/netlist)"
}

# Find the cells that the update added, changed or removed
proc changed_cells {} {
    global block before nets_before
    set added {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend added $name
        } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
                  || [dict get $nets_before $name] ne [cell_nets $inst]} {
            lappend changed $name
        }
    }
    return [list $added $changed]
}

# Place only the new cells, with every cell that was there before locked
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status_before $name]} {
        $inst setPlacementStatus [dict get $status_before $name]
    }
}

# Repair slew and timing where the patch touched, with every other cell and net held
lassign [changed_cells] added changed
set update_cells [dict create]
set update_nets [dict create]
foreach name [concat $added $changed] {
    dict set update_cells $name 1
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set update_nets [$net getName] 1
        }
    }
}
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $update_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $update_nets [$net getName]]} {
        lappend held_nets $net
    }
}
set_dont_touch $held_cells
set_dont_touch $held_nets
puts "eco1: [llength $added] cells added and [llength $changed] changed by the update on [dict size $update_nets] nets;\
    [llength $held_cells] cells and [llength $held_nets] nets held for repair"
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $held_cells
unset_dont_touch $held_nets

# Legalize what repair added, again with the old cells locked
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status_before $name]} {
        $inst setPlacementStatus [dict get $status_before $name]
    }
}
check_placement -verbose

# Remove the wires of every net that touches a new, resized, moved, rewired or removed cell
set touched [dict create]
set seen [dict create]
set counts [dict create added 0 removed 0 resized 0 moved 0 rewired 0]
set cell_lists [dict create added {} removed {} resized {} moved {} rewired {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
        continue
    }
    if {![dict exists $before $name]} {
        dict incr counts added
        dict lappend cell_lists added "$name [$master getName]"
    } else {
        lassign [dict get $before $name] old_master old_location old_orient
        set same_nets [expr {[dict get $nets_before $name] eq [cell_nets $inst]}]
        if {$old_master ne [$master getName]} {
            dict incr counts resized
            dict lappend cell_lists resized "$name $old_master [$master getName]"
        }
        if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
            dict incr counts moved
            dict lappend cell_lists moved "$name $old_location [$inst getLocation]"
        }
        if {!$same_nets} {
            dict incr counts rewired
            dict lappend cell_lists rewired $name
        }
        if {$old_master eq [$master getName] && $same_nets && $old_location eq [$inst getLocation]} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name names} $nets_before {
    if {[dict exists $seen $name]} {
        continue
    }
    set master_name [lindex [dict get $before $name] 0]
    if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
        continue
    }
    dict incr counts removed
    dict lappend cell_lists removed "$name $master_name"
    foreach {mterm net_name} $names {
        dict set touched $net_name 1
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

# Route the touched nets, fill and connect the supplies
global_route -end_incremental
detailed_route -output_drc $results_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

# Report the change
set channel [open $results_dir/eco1_changes.rpt w]
dict for {kind names} $cell_lists {
    foreach name $names {
        puts $channel "$kind $name"
    }
}
foreach line [list \
        "cells_added [dict get $counts added]" \
        "cells_removed [dict get $counts removed]" \
        "cells_resized [dict get $counts resized]" \
        "cells_moved [dict get $counts moved]" \
        "cells_rewired [dict get $counts rewired]" \
        "nets_touched [dict size $touched]" \
        "nets_rerouted $rerouted" \
        "fill_before $fill_before"] {
    puts $channel $line
    puts "eco1: $line"
}
close $channel

save_stage 7_eco
extract_stage 7_eco
report_stage 7_eco
