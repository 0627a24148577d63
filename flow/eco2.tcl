# Binnacle-CHE ECO 2 on the routed layout, metal only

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
report_stage 7_0_before_eco2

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
        error "eco2: no cell $name"
    }
    return $inst
}
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco2: no net $name"
    }
    return $net
}

# Connect a pin to a net, making the net when it is new
proc wire_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: no pin $pin on [$inst getName]"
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

# Spares of the reset stretch. Each row names the island, the cell, the RTL signal that it carries and its
# pins. The thermometer runs down column 3, from beside the logic copy (row 7) to beside the port copy
# (row 1), and the start gates sit in island 4_7 beside the logic copy. Two existing nets carry the second
# stage: net6829 to the logic copy and _028884_ to the port copy. The inverse of start, which drives the whole
# column, comes from an AO22 on the start gate's inputs rather than an inverter behind it, which saves a stage
# on the slowest new path. Two long nets get a repeater from a column 3 island, because they missed the 320 ps
# slew limit at SS without one: the inverse of start, which the lower half of the column takes behind the
# buffer of island 3_4, and the thermometer's last bit, which reaches the logic copy's AND behind the buffer of
# island 3_3.
set stretch_spares {
    4_7 nor2  g_hold.start           {A net6829 B _017943_ Y eco2_start}
    4_7 ao22  ~g_hold.start          {A1 net6829 A2 net6829 B1 _017943_ B2 _017943_ Y eco2_start_n}
    3_7 flop  g_hold.hold[6]         {D eco2_start QN eco2_hold_n_6}
    3_6 nand2 g_hold.hold[5]/next    {A eco2_start_n B eco2_hold_n_6 Y eco2_hold_d_5}
    3_6 flop  g_hold.hold[5]         {D eco2_hold_d_5 QN eco2_hold_n_5}
    3_5 nand2 g_hold.hold[4]/next    {A eco2_start_n B eco2_hold_n_5 Y eco2_hold_d_4}
    3_5 flop  g_hold.hold[4]         {D eco2_hold_d_4 QN eco2_hold_n_4}
    3_4 buf   ~g_hold.start          {A eco2_start_n Y eco2_start_n_low}
    3_4 nand2 g_hold.hold[3]/next    {A eco2_start_n_low B eco2_hold_n_4 Y eco2_hold_d_3}
    3_4 flop  g_hold.hold[3]         {D eco2_hold_d_3 QN eco2_hold_n_3}
    3_3 nand2 g_hold.hold[2]/next    {A eco2_start_n_low B eco2_hold_n_3 Y eco2_hold_d_2}
    3_3 flop  g_hold.hold[2]         {D eco2_hold_d_2 QN eco2_hold_n_2}
    3_2 nand2 g_hold.hold[1]/next    {A eco2_start_n_low B eco2_hold_n_2 Y eco2_hold_d_1}
    3_2 flop  g_hold.hold[1]         {D eco2_hold_d_1 QN eco2_hold_n_1}
    3_1 nand2 g_hold.hold[0]/next    {A eco2_start_n_low B eco2_hold_n_1 Y eco2_hold_d_0}
    3_1 flop  g_hold.hold[0]         {D eco2_hold_d_0 QN eco2_hold_n_0}
    3_3 buf   ~g_hold.hold[0]        {A eco2_hold_n_0 Y eco2_hold_n_0_far}
    3_7 ao22  logic_copy/next        {A1 net6829 A2 eco2_hold_n_0_far B1 net6829 B2 eco2_hold_n_0_far Y eco2_logic_d}
    4_1 ao22  port_copy/next         {A1 _028884_ A2 eco2_hold_n_0 B1 _028884_ B2 eco2_hold_n_0 Y eco2_port_d}
}

# Take the copies' D pins onto the new ANDs
set copy_pins {
    u_core_rst_sync.logic_copy$_DFF_P_ D eco2_logic_d
    u_core_rst_sync.port_copy$_DFF_P_  D eco2_port_d
}

# Rewire the spares
set used_spares {}
foreach {island kind signal pins} $stretch_spares {
    set inst [find_cell spare_${island}_${kind}_0]
    $inst setDoNotTouch 0
    foreach {pin net_name} $pins {
        wire_pin $inst $pin $net_name
    }
    lappend used_spares [list [$inst getName] $island $kind u_core_rst_sync.$signal]
}
foreach {name pin net_name} $copy_pins {
    wire_pin [find_cell $name] $pin $net_name
}

# Read the chains of the start layout
proc read_chains {path} {
    set chains {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) clock (\S+) length (\d+)(.*)$} $line -> index clock length rest]} {
            lappend chains [dict create index $index clock $clock rest $rest flops {}]
        } elseif {[string trim $line] ne ""} {
            set chain [lindex $chains end]
            dict lappend chain flops [string trim $line]
            lset chains end $chain
        }
    }
    close $channel
    return $chains
}
set chains [read_chains $start_dir/scan_chains.txt]

proc flop_name {listed} {
    string map {\\ ""} $listed
}
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Stitch each used spare flop into the nearest link of a core_clk chain. A link is a flop's scan input and the
# net that feeds it, and its cost is the spare's distance to the flop plus to that net's driver. The spare's
# scan enable comes from the nearest chain flop's scan enable net. In islands 3_1, 3_2 and 3_6 the island's
# buffer sits in front of the spare's scan input, because the spare's clock arrives up to 35 ps after its
# neighbours' there and the bare link missed hold at the fast corner by 1.5, 6.1 and 1.9 ps in the first trial.
# In island 3_5 the buffer sits behind the spare instead, on the link to the next chain flop, whose hold at the
# fast corner was 5.2 ps in the second trial, under l8's own worst.
set scan_buffer_islands {3_1 3_2 3_6}
set scan_out_buffer_islands {3_5}
set taken_links [dict create]
set scan_buffers {}
set stitches {}
foreach entry $used_spares {
    lassign $entry spare_name island kind
    if {$kind ne "flop"} {
        continue
    }
    set spare [find_cell $spare_name]
    set best {}
    set best_cost {}
    set enable_flop {}
    set enable_distance {}
    foreach chain $chains {
        if {[dict get $chain clock] ne "core_clk"} {
            continue
        }
        set position 0
        foreach listed [dict get $chain flops] {
            set flop [find_cell [flop_name $listed]]
            set here [distance $spare $flop]
            if {$enable_distance eq "" || $here < $enable_distance} {
                set enable_flop $flop
                set enable_distance $here
            }
            set link_net [[$flop findITerm SI] getNet]
            set driver [expr {$link_net eq "NULL" ? "NULL" : [$link_net getFirstOutput]}]
            if {$driver ne "NULL" && ![dict exists $taken_links [$flop getName]]} {
                set cost [expr {$here + [distance $spare [$driver getInst]]}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best [list $flop $link_net [dict get $chain index] $position]
                    set best_cost $cost
                }
            }
            incr position
        }
    }
    if {$best eq ""} {
        error "eco2: no chain link for $spare_name"
    }
    lassign $best flop link_net chain_index position
    dict set taken_links [$flop getName] 1
    set enable_net [[$enable_flop findITerm SE] getNet]
    set output_net [[$spare findITerm QN] getNet]
    wire_pin $spare SE [$enable_net getName]
    if {$island in $scan_buffer_islands} {
        set buffer [find_cell spare_${island}_buf_0]
        $buffer setDoNotTouch 0
        wire_pin $buffer A [$link_net getName]
        wire_pin $buffer Y eco2_scan_in_$island
        wire_pin $spare SI eco2_scan_in_$island
        lappend scan_buffers [list [$buffer getName] $island buf "scan input of [lindex $entry 3]"]
    } else {
        wire_pin $spare SI [$link_net getName]
    }
    if {$island in $scan_out_buffer_islands} {
        set buffer [find_cell spare_${island}_buf_0]
        $buffer setDoNotTouch 0
        wire_pin $buffer A [$output_net getName]
        wire_pin $buffer Y eco2_scan_out_$island
        wire_pin $flop SI eco2_scan_out_$island
        lappend scan_buffers [list [$buffer getName] $island buf "scan output of [lindex $entry 3]"]
    } else {
        wire_pin $flop SI [$output_net getName]
    }
    lappend stitches [list $spare_name $chain_index $position [$flop getName] [$link_net getName] \
        [$enable_net getName] [expr {$best_cost / double($dbu)}]]
    puts [format "eco2: %s into chain %d before %s (link %s, %.1f um), scan enable %s" $spare_name $chain_index \
        [$flop getName] [$link_net getName] [expr {$best_cost / double($dbu)}] [$enable_net getName]]
}

set used_spares [concat $used_spares $scan_buffers]

# Write the chains with the spares in them
set channel [open $results_dir/scan_chains.txt w]
foreach chain $chains {
    set flops [dict get $chain flops]
    foreach stitch $stitches {
        lassign $stitch spare_name chain_index position flop_name
        if {$chain_index == [dict get $chain index]} {
            set at [lsearch -exact [lmap listed $flops { flop_name $listed }] $flop_name]
            set flops [linsert $flops $at $spare_name]
        }
    }
    puts $channel "chain [dict get $chain index] clock [dict get $chain clock] length [llength $flops][dict get $chain rest]"
    foreach listed $flops {
        puts $channel "  $listed"
    }
}
close $channel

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
        error "eco2: [dict get $counts $kind] cells $kind, where a metal-only change may only rewire"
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
set channel [open $results_dir/eco2_changes.rpt w]
foreach entry $used_spares {
    lassign $entry spare_name island kind signal
    set output_net ""
    set length 0.0
    foreach iterm [[find_cell $spare_name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output_net [[$iterm getNet] getName]
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} {
                set length [expr {[$wire getLength] / double($dbu)}]
            }
        }
    }
    puts $channel [format "spare %s island %s kind %s signal %s output %s wire_um %.1f" $spare_name $island $kind \
        $signal $output_net $length]
}
foreach stitch $stitches {
    lassign $stitch spare_name chain_index position flop_name link_net enable_net cost
    puts $channel [format "stitch %s chain %d before %s link %s scan_enable %s cost_um %.1f" \
        $spare_name $chain_index $flop_name $link_net $enable_net $cost]
}
foreach name $rewired {
    puts $channel "rewired $name"
}
foreach name [lsort [dict keys $touched]] {
    puts $channel "net $name"
}
foreach line [list \
        "cells_added [dict get $counts added]" \
        "cells_removed [dict get $counts removed]" \
        "cells_resized [dict get $counts resized]" \
        "cells_moved [dict get $counts moved]" \
        "cells_rewired [dict get $counts rewired]" \
        "nets_rerouted $rerouted"] {
    puts $channel $line
    puts "eco2: $line"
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
        puts $channel "# used: the kinds that ECO 2 rewired in the island, - where it is untouched"
        puts $channel "$line  used"
    } else {
        set prefix [lindex $line 0]
        set kinds [expr {[dict exists $used_kinds $prefix] ? [join [lsort [dict get $used_kinds $prefix]] ,] : "-"}]
        puts $channel "$line  $kinds"
    }
}
puts $channel "# ECO 2 used [llength $used_spares] cells in [dict size $used_kinds] islands"
close $channel

save_stage 7_eco
extract_stage 7_eco
report_stage 7_eco

# Report the changed paths at both corners
set eco_pins {}
foreach entry $used_spares {
    set inst [find_cell [lindex $entry 0]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend eco_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
lappend eco_pins {u_core_rst_sync.logic_copy$_DFF_P_/D} {u_core_rst_sync.port_copy$_DFF_P_/D}
with_output_to_variable text {
    foreach corner {slow fast} {
        puts "corner $corner"
        foreach pin $eco_pins {
            report_checks -path_delay min_max -through [get_pins $pin] -corner $corner -digits 1
        }
    }
}
set channel [open $results_dir/eco2_paths.rpt w]
puts $channel $text
close $channel

# Fail on a slew or load limit missed anywhere, since l8 met them all before the change
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -violators
}
set channel [open $results_dir/eco2_paths.rpt a]
puts $channel $limits
close $channel
set limit_misses [regexp -all {VIOLATED} $limits]
puts "eco2: $limit_misses slew and load limits missed"
if {$limit_misses > 0} {
    error "eco2: $limit_misses slew and load limits missed, listed in eco2_paths.rpt"
}
