# Binnacle-CHE ECO 4 on the routed layout, metal only

source [file join [file dirname [info script]] common.tcl]
set start_dir $::env(CHE_ECO_START)

# Read ECO 3's routed layout with its parasitics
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
report_stage 7_0_before_eco4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note each cell's master, place and nets
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc cell_nets {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend names [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $names
}
set before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
    dict set nets_before [$inst getName] [cell_nets $inst]
}

global_route -start_incremental

proc find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco4: no cell $name"
    }
    return $inst
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco4: no net on [$inst getName]/$pin"
    }
    return [[$iterm getNet] getName]
}
proc net_driver {net_name} {
    set net [$::block findNet $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco4: no cell drives $net_name"
}
proc master_of {inst} {
    [$inst getMaster] getName
}

# Connect a pin to a net, making the net when it is new
proc wire_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco4: no pin $pin on [$inst getName]"
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Find the island nearest to a cell whose listed kinds are all unused
set used_spares {}
proc nearest_island {inst kinds} {
    lassign [$inst getLocation] x0 y0
    set best {}
    set best_distance {}
    foreach spare [$::block getInsts] {
        if {![regexp {^spare_(\d+_\d+)_flop_0$} [$spare getName] -> island]} {
            continue
        }
        set free 1
        foreach kind $kinds {
            set cell [$::block findInst spare_${island}_${kind}_0]
            if {$cell eq "NULL" || [llength [$cell getITerms]] == 0} {
                set free 0
                continue
            }
            set output [$cell findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set free 0
            }
            foreach entry $::used_spares {
                if {[lindex $entry 0] eq "spare_${island}_${kind}_0"} {
                    set free 0
                }
            }
        }
        if {!$free} {
            continue
        }
        lassign [$spare getLocation] x y
        set here [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best_distance eq "" || $here < $best_distance} {
            set best $island
            set best_distance $here
        }
    }
    if {$best eq ""} {
        error "eco4: no island with free $kinds"
    }
    puts [format "eco4: island %s is %.1f um from %s" $best [expr {$best_distance / double($::dbu)}] [$inst getName]]
    return $best
}
proc take_spare {island kind signal} {
    set cell [find_cell spare_${island}_${kind}_0]
    $cell setDoNotTouch 0
    lappend ::used_spares [list [$cell getName] $island $kind $signal]
    return $cell
}

# Run a synchronizer stage or acknowledge flop through reset. Its D comes from a two-input gate of the data and
# the reset: an AND2 of the true data gets the island's high tie, a NOR2 of the inverted data the low tie.
proc unreset {flop_name data_net} {
    set flop [find_cell $flop_name]
    set gate [net_driver [pin_net $flop D]]
    set master [master_of $gate]
    if {[string match AND2* $master]} {
        set tie high
    } elseif {[string match NOR2* $master]} {
        set tie low
    } else {
        error "eco4: $flop_name takes D from $master, not an AND2 or NOR2"
    }
    set reset_pin {}
    foreach pin {A B} {
        if {[pin_net $gate $pin] ne $data_net} {
            lappend reset_pin $pin
        }
    }
    if {[llength $reset_pin] != 1} {
        error "eco4: [$gate getName] does not take $data_net on exactly one pin"
    }
    set island [nearest_island $gate {}]
    puts "eco4: $flop_name through reset, [$gate getName]/$reset_pin on the $tie tie of island $island"
    wire_pin $gate $reset_pin spare_${island}_$tie
}

# The status request synchronizer and acknowledge run through a ring reset. The request's true level comes
# from the inverter on the request flop.
set request_flop [find_cell {u_ring.mirror_request$_SDFFE_PP0P_}]
set request_true {}
foreach iterm [[$block findNet [pin_net $request_flop QN]] getITerms] {
    if {[string match INV* [master_of [$iterm getInst]]] && [[$iterm getMTerm] getName] eq "A"} {
        set request_true [pin_net [$iterm getInst] Y]
    }
}
if {$request_true eq ""} {
    error "eco4: no inverter on the status request"
}
set mirror_stage1 {u_ring.u_mirror_request_sync.stage1$_SDFF_PP0_}
set mirror_stage2 {u_ring.u_mirror_request_sync.stage2$_SDFF_PP0_}
unreset $mirror_stage1 $request_true
unreset $mirror_stage2 [pin_net [find_cell $mirror_stage1] QN]
unreset {u_ring.mirror_ack$_SDFFE_PP0P_} [pin_net [find_cell $mirror_stage2] QN]

# The set request synchronizer and acknowledge run through a core reset
set config_flop [find_cell {u_ring.config_request$_SDFFE_PP0P_}]
set config_true {}
foreach iterm [[$block findNet [pin_net $config_flop QN]] getITerms] {
    if {[string match INV* [master_of [$iterm getInst]]] && [[$iterm getMTerm] getName] eq "A"} {
        set config_true [pin_net [$iterm getInst] Y]
    }
}
if {$config_true eq ""} {
    error "eco4: no inverter on the set request"
}
set config_stage1 {u_ring.u_config_request_sync.stage1$_SDFF_PP0_}
set config_stage2 {u_ring.u_config_request_sync.stage2$_SDFF_PP0_}
unreset $config_stage1 $config_true
unreset $config_stage2 [pin_net [find_cell $config_stage1] QN]
unreset {u_ring.config_ack$_SDFFE_PP0P_} [pin_net [find_cell $config_stage2] QN]

# Find the atom list reads by their pins. The AND3 that loads the read tracker forms the issue from the inverted
# drain flag and the space check (occupancy not six), and the pursuit of the issue into the occupancy and
# read address counters is listed in the ECO 4 run record.
set drain_flag [pin_net [find_cell {u_atom_out.drain_reads_left$_SDFFE_PP0P_}] QN]
set occupancy0 [pin_net [find_cell {u_atom_out.occupancy[0]$_SDFF_PP0_}] QN]
set occupancy1 [pin_net [find_cell {u_atom_out.occupancy[1]$_SDFF_PP0_}] QN]
set occupancy2 [pin_net [find_cell {u_atom_out.occupancy[2]$_SDFF_PP0_}] QN]
set abort_flag [pin_net [find_cell {u_atom_out.abort_pending$_SDFFE_PP1P_}] QN]
set issue_gate [net_driver [pin_net [find_cell {u_atom_out.read_at_pins$_SDFF_PP0_}] D]]
while {[string match BUF* [master_of $issue_gate]]} {
    set issue_gate [net_driver [pin_net $issue_gate A]]
}
if {![string match AND3* [master_of $issue_gate]]} {
    error "eco4: the read tracker takes D from [master_of $issue_gate], not an AND3"
}
set drain_true [pin_net $issue_gate A]
set space [pin_net $issue_gate B]
if {[pin_net [net_driver $drain_true] A] ne $drain_flag} {
    error "eco4: [$issue_gate getName]/A is not the drain flag"
}
set space_gate [net_driver $space]
if {![string match OR3* [master_of $space_gate]] || [pin_net $space_gate B] ne $occupancy1
        || [pin_net $space_gate C] ne $occupancy2} {
    error "eco4: [$issue_gate getName]/B is not the space check"
}

# Gather the loads of the issue's inputs: the occupancy carry (OR2 of occupancy 0 and the drain flag), the
# occupancy bit 0 sum (AO221), the read address hold (OA21) and the drain flag's own update (AO21)
proc loads_of {net_name} {
    set found {}
    foreach iterm [[$::block findNet $net_name] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found [list [$iterm getInst] [[$iterm getMTerm] getName] [master_of [$iterm getInst]]]
        }
    }
    return $found
}
set space_inverted {}
foreach load [loads_of $space] {
    lassign $load inst pin master
    if {[string match INV* $master]} {
        set space_inverted [pin_net $inst Y]
    } elseif {[string match AO21* $master] && $pin eq "A1"} {
        set drain_update $inst
    }
}
foreach load [loads_of $drain_flag] {
    lassign $load inst pin master
    if {[string match OR2* $master] && $pin eq "B" && [pin_net $inst A] eq $occupancy0} {
        set carry_gate $inst
    } elseif {[string match OA21* $master] && $pin eq "A1" && [pin_net $inst A2] eq $space_inverted} {
        set address_gate $inst
    }
}
foreach load [loads_of $drain_true] {
    lassign $load inst pin master
    if {[string match AO221* $master] && $pin eq "A1" && [pin_net $inst C] eq $space_inverted} {
        set sum_gate $inst
    }
}
foreach name {drain_update carry_gate address_gate sum_gate} {
    if {![info exists $name]} {
        error "eco4: no $name among the loads of the issue's inputs"
    }
    puts "eco4: $name is [[set $name] getName] ([master_of [set $name]])"
}

# Block the issue while the abort record waits and occupancy is five (101). The full flag is
# abort & occupancy0 & occupancy2 & !occupancy1, from the flops' inverted outputs.
set island [nearest_island $issue_gate {xor2 nor2 oai22 ao22 aoi22 inv}]
set invert1 [take_spare $island xor2 u_atom_out.occupancy1]
wire_pin $invert1 A $occupancy1
wire_pin $invert1 Y eco4_occupancy1
set abort_one [take_spare $island oai22 u_atom_out.abort_and_occupancy0]
wire_pin $abort_one A1 $abort_flag
wire_pin $abort_one A2 $occupancy0
wire_pin $abort_one Y eco4_abort_one
set five_high [take_spare $island nor2 u_atom_out.occupancy2_not1]
wire_pin $five_high A $occupancy2
wire_pin $five_high B eco4_occupancy1
wire_pin $five_high Y eco4_five_high

# Form the gated space check, the gated drain flag and its inverse, each spare's A2 left on the high tie
set space_gated [take_spare $island aoi22 u_atom_out.space_gated]
wire_pin $space_gated A1 $space_inverted
wire_pin $space_gated B1 eco4_abort_one
wire_pin $space_gated B2 eco4_five_high
wire_pin $space_gated Y eco4_space_gated
set drain_gated_n [take_spare $island ao22 u_atom_out.drain_gated_n]
wire_pin $drain_gated_n A1 $drain_flag
wire_pin $drain_gated_n B1 eco4_abort_one
wire_pin $drain_gated_n B2 eco4_five_high
wire_pin $drain_gated_n Y eco4_drain_gated_n
set drain_gated [take_spare $island inv u_atom_out.drain_gated]
wire_pin $drain_gated A eco4_drain_gated_n
wire_pin $drain_gated Y eco4_drain_gated

# Move the issue's loads onto the gated signals
wire_pin $issue_gate B eco4_space_gated
wire_pin $drain_update A1 eco4_space_gated
wire_pin $sum_gate A1 eco4_drain_gated
wire_pin $carry_gate B eco4_drain_gated_n
wire_pin $address_gate A1 eco4_drain_gated_n

# Keep the chains of the start layout, which the ECO does not touch
file copy -force $start_dir/scan_chains.txt $results_dir/scan_chains.txt

# Check that no cell changed but in its nets
set counts [dict create added 0 removed 0 resized 0 moved 0 rewired 0]
set touched [dict create]
set rewired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $before $name] old_master old_location old_orient
    if {$old_master ne [[$inst getMaster] getName]} {
        dict incr counts resized
    }
    if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
        dict incr counts moved
    }
    set old_nets [dict get $nets_before $name]
    set new_nets [cell_nets $inst]
    if {$old_nets ne $new_nets} {
        dict incr counts rewired
        lappend rewired $name
        foreach {pin net_name} $old_nets {
            if {![dict exists $new_nets $pin] || [dict get $new_nets $pin] ne $net_name} {
                dict set touched $net_name 1
            }
        }
        foreach {pin net_name} $new_nets {
            if {![dict exists $old_nets $pin] || [dict get $old_nets $pin] ne $net_name} {
                dict set touched $net_name 1
            }
        }
    }
}
set removed [expr {[dict size $before] + [dict get $counts added] - [llength [$block getInsts]]}]
dict set counts removed $removed
foreach kind {added removed resized moved} {
    if {[dict get $counts $kind] != 0} {
        error "eco4: [dict get $counts $kind] cells $kind, where a metal-only change may only rewire"
    }
}

# Route the touched nets again
set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $results_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1
global_connect
check_placement -verbose

# Report the change
proc wire_length {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return 0.0
    }
    expr {[[$net getWire] getLength] / double($::dbu)}
}
set channel [open $results_dir/eco4_changes.rpt w]
foreach entry $used_spares {
    lassign $entry spare_name island kind signal
    set output [pin_net [find_cell $spare_name] Y]
    puts $channel [format "spare %s island %s kind %s signal %s output %s wire_um %.1f" \
        $spare_name $island $kind $signal $output [wire_length $output]]
}
foreach name $rewired {
    puts $channel "rewired $name"
}
foreach name [lsort [dict keys $touched]] {
    puts $channel [format "net %s wire_um %.1f" $name [wire_length $name]]
}
foreach line [list \
        "cells_added [dict get $counts added]" \
        "cells_removed [dict get $counts removed]" \
        "cells_resized [dict get $counts resized]" \
        "cells_moved [dict get $counts moved]" \
        "cells_rewired [dict get $counts rewired]" \
        "nets_rerouted $rerouted"] {
    puts $channel $line
    puts "eco4: $line"
}
close $channel

# Write the island table with the used cells marked, ECO 3's marks kept
set used_kinds [dict create]
foreach entry $used_spares {
    lassign $entry spare_name island kind
    dict lappend used_kinds spare_$island $kind
}
set channel [open $start_dir/spare_cells.txt]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set channel [open $results_dir/spare_cells.txt w]
foreach line $lines {
    if {[string match "# used:*" $line]} {
        puts $channel "# used: the kinds that ECO 3 and ECO 4 rewired in the island, - where it is untouched"
    } elseif {[string match #* $line]} {
        puts $channel $line
    } elseif {[string match prefix* $line]} {
        puts $channel $line
    } else {
        set prefix [lindex $line 0]
        set kinds [lindex $line end]
        if {[dict exists $used_kinds $prefix]} {
            set kinds [lsearch -all -inline -not -exact [concat [split $kinds ,] [dict get $used_kinds $prefix]] -]
            set kinds [join [lsort $kinds] ,]
        }
        puts $channel "[lrange $line 0 end-1]  $kinds"
    }
}
puts $channel "# ECO 4 used [llength $used_spares] cells in [dict size $used_kinds] islands"
close $channel

save_stage 7_eco
extract_stage 7_eco
report_stage 7_eco

# Report the changed paths at both corners
set eco_pins {}
foreach entry $used_spares {
    lappend eco_pins [lindex $entry 0]/Y
}
foreach flop [list $mirror_stage1 $mirror_stage2 {u_ring.mirror_ack$_SDFFE_PP0P_} $config_stage1 $config_stage2 \
        {u_ring.config_ack$_SDFFE_PP0P_}] {
    lappend eco_pins $flop/D
}
with_output_to_variable text {
    foreach corner {slow fast} {
        puts "corner $corner"
        foreach pin $eco_pins {
            report_checks -path_delay min_max -through [get_pins $pin] -corner $corner -digits 1
        }
    }
}
set channel [open $results_dir/eco4_paths.rpt w]
puts $channel $text
close $channel

# Fail on a slew or load limit missed anywhere, since ECO 3 met them all before the change
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -violators
}
set channel [open $results_dir/eco4_paths.rpt a]
puts $channel $limits
close $channel
set limit_misses [regexp -all {VIOLATED} $limits]
puts "eco4: $limit_misses slew and load limits missed"
if {$limit_misses > 0} {
    error "eco4: $limit_misses slew and load limits missed, listed in eco4_paths.rpt"
}
