# Binnacle-CHE routed ECO

source [file join [file dirname [info script]] common.tcl]
open_stage 6_route spef
report_stage 7_0_before_eco

set block [ord::get_db_block]

# Note each cell's master, place and nets before the repair
proc cell_state {inst} {
    set footprint [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {_ASAP7_75t}]
    list $footprint [$inst getLocation] [$inst getOrient]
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

# Recover leakage: swap SLVT logic with slack to spare to LVT, which leaks a tenth as much, most slack first.
# A swap stands only if the cell's paths keep the recovery margin at SS; clock cells stay as the tree has them.
proc cell_slack {inst} {
    set slack {}
    foreach pin [get_pins -quiet -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] \
            -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {$value ne {} && $value ne "INF" && ($slack eq {} || $value < $slack)} {
            set slack $value
        }
    }
    return $slack
}
set candidates {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} {
        continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    set slack [cell_slack $inst]
    if {!$clock && $slack ne {} && $slack >= $leakage_margin} {
        lappend candidates [list $slack $inst]
    }
}
set swapped_cells [dict create]
set kept 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
    set inst [lindex $entry 1]
    set old_master [$inst getMaster]
    set new_master [[ord::get_db] findMaster [regsub {_SL$} [$old_master getName] {_L}]]
    if {$new_master eq "NULL"} {
        continue
    }
    $inst swapMaster $new_master
    set slack [cell_slack $inst]
    if {$slack eq {} || $slack < $leakage_margin} {
        $inst swapMaster $old_master
        incr kept
    } else {
        dict set swapped_cells [$inst getName] $old_master
    }
}

# Take back the swaps on paths that later swaps slowed under the margin, through the loads they changed
set taken_back 0
for {set round 0} {$round < 100 && [sta::worst_slack -max] < $leakage_margin} {incr round} {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -slack_max $leakage_margin] {
        foreach point [get_property $path_end points] {
            set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
            if {[dict exists $swapped_cells $name]} {
                [$block findInst $name] swapMaster [dict get $swapped_cells $name]
                dict unset swapped_cells $name
                incr taken_back
            }
        }
    }
}
puts [format "leakage recovery: %d SLVT cells to LVT, %d kept for timing and %d taken back, of %d with %.0f ps or more" \
    [dict size $swapped_cells] $kept $taken_back [llength $candidates] $leakage_margin]
detailed_placement

# Remove the wires of every net that touches a new, resized, moved or removed cell, so that the router redoes them.
# A cell that only changed its threshold voltage keeps its wires, since every flavour of a cell has the same
# footprint and pins.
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
