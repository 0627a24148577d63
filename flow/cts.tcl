# Binnacle-CHE clock tree

source [file join [file dirname [info script]] common.tcl]
open_stage 4_place
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_clock_pin {iterm} {
    set mterm [$iterm getMTerm]
    expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}}
}

# Take the macros' clock pins off the clock nets, so that the tree builder puts them on no tree of their own.
# A macro behind a clock gate of its own is taken off at the gate's clock pin, so that the gate hangs on the
# register tree in the macro's place.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] &&
            [llength [$net getITerms]] == 2} {
        set gate [$driver getInst]
        set pin [$gate findITerm CLK]
        set net [$pin getNet]

        # Size the gate up and move it beside the macro's clock pin: an ICGx1 across 13 um of wire took 138 ps
        # at SS, and beside the pin it still came about two buffer stages behind the registers
        $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
        lassign [[$inst findITerm clk] getAvgXY] found clk_x clk_y
        set box [$inst getBBox]
        set gap [expr {round(1.0 * $dbu)}]
        if {$clk_x - [$box xMin] < [$box xMax] - $clk_x} {
            set gate_x [expr {[$box xMin] - $gap - [[$gate getMaster] getWidth]}]
        } else {
            set gate_x [expr {[$box xMax] + $gap}]
        }
        $gate setLocation $gate_x [expr {$clk_y - [[$gate getMaster] getHeight] / 2}]
        $gate setPlacementStatus PLACED
    }
    lappend macro_clocks [list $inst $pin [$net getName]]
    $pin disconnect
}
puts "took [llength $macro_clocks] macro clock pins off their nets"

# Find the centre of the bank block, which the trunk runs to
set bank_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set box [$inst getBBox]
    if {$bank_box eq {}} {
        set bank_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $bank_box x0 y0 x1 y1
        set bank_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
lassign $bank_box x0 y0 x1 y1
set target_x [microns [expr {($x0 + $x1) / 2}]]
set target_y [microns [expr {($y0 + $y1) / 2}]]

# Lay the trunk from core_clk east along the south edge, then north to the block centre
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set start_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set start_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set corner_y [expr {[microns [[$block getCoreArea] yMin]] + $trunk_row_offset}]
set legs [list [list $start_x $corner_y] [list $target_x $corner_y] [list $target_x $target_y]]
set length [expr {abs($corner_y - $start_y) + abs($target_x - $start_x) + abs($target_y - $corner_y)}]
set count [expr {max(2, int(ceil($length / $trunk_step)))}]
puts [format "clock trunk: %.1f um from (%.1f, %.1f) to (%.1f, %.1f), %d buffers" \
    $length $start_x $start_y $target_x $target_y $count]

proc point_along {legs start distance} {
    lassign $start x y
    foreach leg $legs {
        lassign $leg next_x next_y
        set step [expr {abs($next_x - $x) + abs($next_y - $y)}]
        if {$distance <= $step} {
            set share [expr {$step > 0 ? $distance / $step : 0}]
            return [list [expr {$x + $share * ($next_x - $x)}] [expr {$y + $share * ($next_y - $y)}]]
        }
        set distance [expr {$distance - $step}]
        set x $next_x
        set y $next_y
    }
    return [list $x $y]
}

# Insert the trunk buffers, each driving the next, and move every sink of the port net behind the last
set sinks [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
set buffer_master [[ord::get_db] findMaster $trunk_buffer]
set input_net $port_net
set trunk_nets [list [$port_net getName]]
set trunk_insts {}
for {set index 1} {$index <= $count} {incr index} {
    lassign [point_along $legs [list $start_x $start_y] [expr {$length * $index / $count}]] x y
    set inst [odb::dbInst_create $block $buffer_master clock_trunk_$index]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block clock_trunk_net_$index]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    lappend trunk_nets [$output_net getName]
    lappend trunk_insts $inst
    set input_net $output_net
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input_net
}
set trunk_end [$input_net getName]
global_connect

# Legalize the trunk buffers where they stand, then fix them
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %s at (%.1f, %.1f)" [$inst getName] [microns [$box xMin]] [microns [$box yMin]]]
}

# Route the trunk on M6 and M7 with double spacing and the next legal width above double, since the width
# table of both layers (0.032, 0.16, 0.288 um and up) has no 0.064
set ndr_layers [join $trunk_layers :]
create_ndr -name $trunk_ndr -width [list $ndr_layers $trunk_width] -spacing [list $ndr_layers *2]
foreach name [lrange $trunk_nets 0 end-1] {
    assign_ndr -ndr $trunk_ndr -net $name
}
set ::trunk_nets [lrange $trunk_nets 0 end-1]
set ::trunk_layers [join $trunk_layers -]
run_hook cts_trunk
set_dont_touch [lmap inst $trunk_insts { $inst getName }]
set_dont_touch $::trunk_nets

# Build the trees from the clock ports. The trunk is dont_touch, so the tree builder keeps it and grows the
# core_clk tree from its last net, with the branches behind the clock gates balanced against the rest. A list
# of nets (-clk_nets) instead leaves those branches unbalanced, by over 100 ps here.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $cts_skew_target
run_hook cts_post_tree

# Hang each macro clock pin on the register tree, through a buffer of its own near the nearest leaf buffer of
# its clock. Leaf nets drive registers and no further tree buffers or clock gates; a net higher up that also
# clocks a few registers or gates would hang the macro far ahead of the rest, and the gated branches below a
# clock gate are never searched, since their clock stops with the gate's enable.
proc leaf_nets {root} {
    set leaves {}
    set todo [list $root]
    set seen [dict create]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set registers 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^ICG} [$master getName]]} {
                incr buffers
            } elseif {[$master isSequential] && ![$master isBlock]} {
                incr registers
            } elseif {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
                incr buffers
                lappend todo [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$registers && !$buffers} {
            lappend leaves $net
        }
    }
    return $leaves
}

set macro_buffers {}
set macro_hookups {}
foreach entry $macro_clocks {
    lassign $entry inst pin name
    set root [$block findNet $name]
    if {$name eq [$port_net getName]} {
        set root [$block findNet $trunk_end]
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set best NULL
    set best_distance 0
    foreach net [leaf_nets $root] {
        lassign [[[driver_of $net] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf [[driver_of $best] getInst]
    set parent [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf getMaster] clock_macro_[llength $macro_buffers]]
    lassign [$leaf getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block clock_macro_net_[llength $macro_buffers]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lappend macro_buffers $buffer

    # Offer the leaf net and the buffered nets above it as feeds, since a macro behind its own clock gate
    # needs its clock about one gate delay early
    set feeds [list $best $parent]
    set feed $parent
    for {set level 0} {$level < 4} {incr level} {
        set driver [driver_of $feed]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set feed [[[$driver getInst] findITerm A] getNet]
        lappend feeds $feed
    }
    lappend macro_hookups [list $buffer $inst $pin $feeds $leaf_x $leaf_y [expr {round($pin_x)}] [expr {round($pin_y)}]]
}
global_connect

# Time the registers' clock pins, and aim each macro at the middle of their arrivals
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    expr {($early + $late) / 2}
}

set register_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [clock_arrival $pin]
    if {$arrival ne {}} {
        lappend register_arrivals $arrival
    }
}
set register_arrivals [lsort -real $register_arrivals]
set aim [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
puts [format "register clock arrivals %.1f to %.1f ps at SS, macros aimed at the median, %.1f ps" \
    [lindex $register_arrivals 0] [lindex $register_arrivals end] $aim]

# Try each macro's buffer fed from each offered net, beside the leaf or at the pin, and keep the nearest to
# the aim. A parent feed comes about one loaded leaf stage early, and a long wire from the parent net to the
# pin came 90 ps late, so no single hook-up suits every macro. A macro's own clock gate may also hang on the
# net without the buffer, since the gate is a clock stage itself: behind gate and buffer the far atom lists
# came 50 ps late even from the trunk.
foreach hookup $macro_hookups {
    lassign $hookup buffer inst pin feeds leaf_x leaf_y pin_x pin_y
    set buffer_net [[$buffer findITerm Y] getNet]
    set gated [string match ICG* [[[$pin getInst] getMaster] getName]]
    set choices {}
    foreach feed $feeds {
        foreach place [list [list $leaf_x $leaf_y] [list $pin_x $pin_y] direct] {
            if {$place eq "direct"} {
                if {!$gated} {
                    continue
                }
                $pin disconnect
                $pin connect $feed
            } else {
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect $feed
                $buffer setLocation {*}$place
            }
            estimate_parasitics -placement
            set arrival [clock_arrival [get_pins [$inst getName]/clk]]
            if {$arrival ne {}} {
                lappend choices [list [expr {abs($arrival - $aim)}] $arrival $feed $place]
            }
            if {$place eq "direct"} {
                $pin disconnect
                $pin connect $buffer_net
            }
        }
    }
    if {![llength $choices]} {
        error "no clock arrival at [$inst getName]/clk"
    }
    lassign [lindex [lsort -real -index 0 $choices] 0] miss arrival feed place
    if {$place eq "direct"} {
        $pin disconnect
        $pin connect $feed
        set macro_buffers [lsearch -all -inline -not -exact $macro_buffers $buffer]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        puts [format "  %s clk behind its clock gate on %s, %.1f ps" [$inst getName] [$feed getName] $arrival]
        continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    $buffer setLocation {*}$place
    puts [format "  %s clk behind %s from %s, %.1f ps" [$inst getName] [$buffer getName] \
        [$feed getName] $arrival]
}
detailed_placement
set_dont_touch [lmap inst $macro_buffers { $inst getName }]

# Time with the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_stage 5_1_tree

# Repair setup, then hold, at both corners
guard_slvt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 5_cts
save_stage 5_cts

# Check the static IR drop now that the clock tree carries the clock power
source [file join [file dirname [info script]] ir_drop.tcl]
