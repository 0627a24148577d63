# Floorplan and scan check

source flow/common.tcl

set stage 4_place
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
open_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0
puts "floorplan check on $stage"

proc check {name ok detail} {
    puts [format "  %-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} {
        set ::failed 1
    }
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
check outline [expr {abs($core_ratio - $core_aspect) < 0.01 && abs($die_ratio - $core_aspect) < 0.01}] \
    [format "core %.2f x %.2f um (%.3f), die %.2f x %.2f um (%.3f)" [um [$core dx]] [um [$core dy]] $core_ratio \
    [um [$die dx]] [um [$die dy]] $die_ratio]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
check utilization [expr {$core_utilization == 0.56 && $utilization >= $core_utilization - 0.01 && $utilization <= $core_utilization + 0.10}] \
    [format "%.1f %% now, %.0f %% at the floorplan; at most 10 points may come from scan, taps, tree and repair" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

# Macros: orientation, and free room of at least min_gap in front of each pin edge
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }]
foreach inst $macros {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        check "orientation" 0 "[$inst getName] is $orientation, so its pins face neither west nor east"
        continue
    }
    set facing [expr {$orientation eq "R0" ? "west" : "east"}]
    if {$facing eq "west"} {
        set front [list [expr {[$box xMin] - round($min_gap * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + round($min_gap * $dbu)}] [$box yMax]]
    }
    lassign $front x0 y0 x1 y1
    set clear [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
            set clear 0
        }
    }
    check "macro pins" $clear [format "%s %s, pins face %s" [$inst getName] $orientation $facing]
}

# Keep-outs: no cell within the halo, and no row piece narrower than min_gap beside a macro
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set halo [expr {round($macro_halo * $dbu) - 1}]
        set macro_box [$macro getBBox]
        if {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo &&
            [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo} {
            incr intruders
        }
    }
}
check "halos" [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < $min_gap} {
        foreach macro $macros {
            set macro_box [$macro getBBox]
            if {abs([$box xMax] - [$macro_box xMin]) <= round(2 * $macro_halo * $dbu) ||
                abs([$box xMin] - [$macro_box xMax]) <= round(2 * $macro_halo * $dbu)} {
                incr short_rows
                break
            }
        }
    }
}
check "channels" [expr {$short_rows == 0}] "$short_rows row pieces under $min_gap um beside macros"

# Pins by edge
proc edge_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    set distances [list [expr {[$box xMin] - [$die xMin]}] left [expr {[$die xMax] - [$box xMax]}] right \
        [expr {[$box yMin] - [$die yMin]}] bottom [expr {[$die yMax] - [$box yMax]}] top]
    lindex [lsort -integer -stride 2 -index 0 $distances] 1
}
set wanted {pilot_* left atom_* right ring_* bottom scan_* bottom}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {pattern edge} $wanted {
        if {[string match $pattern $name]} {
            incr counted
            if {[edge_of $bterm] ne $edge} {
                lappend misplaced "$name on [edge_of $bterm]"
            }
        }
    }
}
check "pin edges" [expr {![llength $misplaced] && $counted > 0}] "$counted pins checked [lrange $misplaced 0 4]"
foreach name {core_clk core_rst_n} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set distance [um [expr {[$box xMin] - [$die xMin] + [$box yMin] - [$die yMin]}]]
    check "corner pin" [expr {$distance <= 20.0}] [format "%s %.1f um from the southwest corner" $name $distance]
}

# Scan chains: follow each scan_in port through SI and QN to its scan_out port, through buffers and inverters
proc next_flops {net} {
    set found {}
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                lappend todo [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc net_reaches_port {net port} {
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                lappend todo [[$inst findITerm Y] getNet]
            }
        }
    }
    return 0
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

# Count the scan flops. A spare flop stays outside the chains, and counts as listed only with its scan input
# on a tie cell.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set tied 0
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {$tied && [regexp {^spare_\d+_\d+_flop_\d+$} [$inst getName]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
puts "  $spare_flops spare flops with a tied scan input, outside the chains"
set chained 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set flops [next_flops [$port getNet]]
    set length 0
    set clocks {}
    set ends_ok 0
    while {[llength $flops] == 1} {
        set flop [lindex $flops 0]
        incr length
        dict set clocks [clock_port $flop] 1
        set out [[$flop findITerm QN] getNet]
        if {[net_reaches_port $out "scan_out\[$index\]"]} {
            set ends_ok 1
        }
        set flops [next_flops $out]
        if {$length > 100000} {
            break
        }
    }
    incr chained $length
    check "chain $index" [expr {$ends_ok && [dict size $clocks] == 1 && $length > 0}] \
        "$length flops on [join [dict keys $clocks] {, }]"
}
check "chain cover" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"

# Routing layers
set top_layer [lindex [split $signal_layers -] end]
check "routing layers" [expr {$top_layer eq $top_signal_layer && $top_signal_layer eq "M7"}] \
    "signals on $signal_layers, clocks on $clock_layers"
set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $limit} {
            incr high
            break
        }
    }
}
check "wires above M7" [expr {$high == 0}] "$high signal nets"

# Power on the signal layers
# M3 to M7 may carry power only inside a macro's footprint, where the M5 straps reach the macros' M4 supply
# pins, and as the landing patches of the via stacks from the rails to M8. No margin is allowed around the
# footprint, because the straps end at the macro edge and metal beyond it takes tracks from the pin channel.
set patch_size [expr {round(0.5 * $dbu)}]
set bucket [expr {2 * $dbu}]
set power_layers {M3 M4 M5 M6 M7}
set macro_boxes [lmap inst $macros { $inst getBBox }]
set shapes [dict create]
set outside {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }

    # Index the net's vias by position
    set vias [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
                    for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
                        dict lappend vias "$x $y" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
    }

    # Sort every wire shape on M3 to M7 into strap over a macro, stack patch or stray
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [set layer [[$box getTechLayer] getName]] ni $power_layers} {
                continue
            }
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            set kind stray
            foreach macro_box $macro_boxes {
                if {$x0 >= [$macro_box xMin] && $x1 <= [$macro_box xMax] && $y0 >= [$macro_box yMin] && $y1 <= [$macro_box yMax]} {
                    set kind macro
                    break
                }
            }
            if {$kind eq "stray" && $x1 - $x0 <= $patch_size && $y1 - $y0 <= $patch_size} {
                foreach key [list "[expr {$x0 / $bucket}] [expr {$y0 / $bucket}]" "[expr {$x1 / $bucket}] [expr {$y0 / $bucket}]" \
                    "[expr {$x0 / $bucket}] [expr {$y1 / $bucket}]" "[expr {$x1 / $bucket}] [expr {$y1 / $bucket}]"] {
                    foreach via [expr {[dict exists $vias $key] ? [dict get $vias $key] : {}}] {
                        lassign $via vx0 vy0 vx1 vy1
                        if {$vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0} {
                            set kind patch
                        }
                    }
                }
            }
            dict incr shapes "$layer $kind"
            dict incr shapes "$layer all"
            if {$kind eq "stray"} {
                lappend outside [format "%s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] $layer [um $x0] [um $y0] [um $x1] [um $y1]]
            }
        }
    }
}
proc shape_count {layer kind} {
    expr {[dict exists $::shapes "$layer $kind"] ? [dict get $::shapes "$layer $kind"] : 0}
}
foreach layer $power_layers {
    check "power on $layer" [expr {[shape_count $layer stray] == 0}] \
        [format "%d shapes checked: %d over macros, %d via-stack patches, %d outside the macros" \
        [shape_count $layer all] [shape_count $layer macro] [shape_count $layer patch] [shape_count $layer stray]]
}
foreach shape [lrange $outside 0 9] {
    puts "       outside the macros: $shape"
}

if {$failed} {
    puts "FLOORPLAN CHECK FAIL"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
