# Binnacle-CHE ECO 3 on the routed layout, metal only

source [file join [file dirname [info script]] common.tcl]
set start_dir $::env(CHE_ECO_START)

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
report_stage 7_0_before_eco3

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
        error "eco3: no cell $name"
    }
    return $inst
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco3: no net on [$inst getName]/$pin"
    }
    return [[$iterm getNet] getName]
}

# Connect a pin to a net, making the net when it is new
proc wire_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco3: no pin $pin on [$inst getName]"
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

# Find the ring synchronizer's nets by their pins. The copies' D pins carry the second stage, and the logic
# select's B2 the logic copy.
set logic_copy [find_cell {u_ring_rst_sync.logic_copy$_DFF_P_}]
set port_copy [find_cell {u_ring_rst_sync.port_copy$_DFF_P_}]
set logic_select [find_cell u_ring_rst_sync.u_logic_select]
set stage_net [pin_net $logic_copy D]
if {[pin_net $port_copy D] ne $stage_net} {
    error "eco3: the two copies are not loaded from one net"
}
set copy_net [pin_net $logic_select B2]
puts "eco3: second stage on $stage_net, logic copy on $copy_net"

# Take the nearest spare AND-OR to the logic select as the AND of the second stage and the logic copy. Its
# second term gets the island's low tie on B1 and keeps the high tie on B2, so it never drives.
set spare {}
set spare_distance {}
lassign [$logic_select getLocation] select_x select_y
foreach inst [$block getInsts] {
    if {[string match spare_*_ao22_0 [$inst getName]]} {
        lassign [$inst getLocation] x y
        set here [expr {abs($x - $select_x) + abs($y - $select_y)}]
        if {$spare_distance eq "" || $here < $spare_distance} {
            set spare $inst
            set spare_distance $here
        }
    }
}
set island [regsub {^spare_(\d+_\d+)_ao22_0$} [$spare getName] {\1}]
puts [format "eco3: %s is %.1f um from the logic select" [$spare getName] [expr {$spare_distance / double($dbu)}]]
$spare setDoNotTouch 0
wire_pin $spare A1 $stage_net
wire_pin $spare A2 $copy_net
wire_pin $spare B1 spare_${island}_low
wire_pin $spare Y eco3_logic_level
wire_pin $logic_select B2 eco3_logic_level
set used_spares [list [list [$spare getName] $island ao22 u_ring_rst_sync.logic_level]]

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
        error "eco3: [dict get $counts $kind] cells $kind, where a metal-only change may only rewire"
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
set channel [open $results_dir/eco3_changes.rpt w]
foreach entry $used_spares {
    lassign $entry spare_name island kind signal
    set length 0.0
    set wire [[$block findNet eco3_logic_level] getWire]
    if {$wire ne "NULL"} {
        set length [expr {[$wire getLength] / double($dbu)}]
    }
    puts $channel [format "spare %s island %s kind %s signal %s output eco3_logic_level wire_um %.1f distance_um %.1f" \
        $spare_name $island $kind $signal $length [expr {$spare_distance / double($dbu)}]]
}
foreach name $rewired {
    puts $channel "rewired $name"
}
foreach name [lsort [dict keys $touched]] {
    set length 0.0
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        set length [expr {[$wire getLength] / double($dbu)}]
    }
    puts $channel [format "net %s wire_um %.1f" $name $length]
}
foreach line [list \
        "cells_added [dict get $counts added]" \
        "cells_removed [dict get $counts removed]" \
        "cells_resized [dict get $counts resized]" \
        "cells_moved [dict get $counts moved]" \
        "cells_rewired [dict get $counts rewired]" \
        "nets_rerouted $rerouted"] {
    puts $channel $line
    puts "eco3: $line"
}
close $channel

# Write the island table with the used cells marked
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
    if {[string match #* $line]} {
        puts $channel $line
    } elseif {[string match prefix* $line]} {
        puts $channel "# used: the kinds that ECO 3 rewired in the island, - where it is untouched"
        puts $channel "$line  used"
    } else {
        set prefix [lindex $line 0]
        set kinds [expr {[dict exists $used_kinds $prefix] ? [join [lsort [dict get $used_kinds $prefix]] ,] : "-"}]
        puts $channel "$line  $kinds"
    }
}
puts $channel "# ECO 3 used [llength $used_spares] cells in [dict size $used_kinds] islands"
close $channel

save_stage 7_eco
extract_stage 7_eco
report_stage 7_eco

# Report the changed paths at both corners
set eco_pins [list [$spare getName]/A1 [$spare getName]/A2 u_ring_rst_sync.u_logic_select/B2]
with_output_to_variable text {
    foreach corner {slow fast} {
        puts "corner $corner"
        foreach pin $eco_pins {
            report_checks -path_delay min_max -through [get_pins $pin] -corner $corner -digits 1
        }
    }
}
set channel [open $results_dir/eco3_paths.rpt w]
puts $channel $text
close $channel

# Fail on a slew or load limit missed anywhere, since l9 met them all before the change
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -violators
}
set channel [open $results_dir/eco3_paths.rpt a]
puts $channel $limits
close $channel
set limit_misses [regexp -all {VIOLATED} $limits]
puts "eco3: $limit_misses slew and load limits missed"
if {$limit_misses > 0} {
    error "eco3: $limit_misses slew and load limits missed, listed in eco3_paths.rpt"
}
