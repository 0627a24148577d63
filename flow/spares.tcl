# Spare cell islands

set spare_block [ord::get_db_block]

# Count the standard cells
set design_cells 0
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]
            || [$master getType] in {CORE_WELLTAP CORE_SPACER}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr design_cells
}

# List the island from west to east, each cell with its tie level. Each gate is tied to the level at which
# it leaks least in the TT Liberty, and the flop's D, SE and SI are tied low so that it never shifts. The
# library has no MUX2, so AO22 stands in for a two-input multiplexer, with the island's inverter on the select.
set island {
    flop   SDFHx1_ASAP7_75t_R   low
    buf    BUFx2_ASAP7_75t_R    low
    nand2  NAND2xp5_ASAP7_75t_R low
    tielo  TIELOx1_ASAP7_75t_R  low
    inv    INVx1_ASAP7_75t_R    high
    nor2   NOR2xp33_ASAP7_75t_R high
    aoi22  AOI22xp5_ASAP7_75t_R high
    tiehi  TIEHIx1_ASAP7_75t_R  high
    oai22  OAI22xp5_ASAP7_75t_R high
    xor2   XOR2xp5_ASAP7_75t_R  high
    ao22   AO22x1_ASAP7_75t_R   high
}
set island_size [expr {[llength $island] / 3}]
set island_width 0
set island_height 0
foreach {kind master_name level} $island {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    dict set spare_masters $kind $master
    incr island_width [$master getWidth]
    set island_height [expr {max($island_height, [$master getHeight])}]
}

# Gather macros and blockages
set dbu [$spare_block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set obstacles {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the grid points whose island clears every obstacle by a row height, since the island is snapped to
# its row and sites only later
proc spare_grid_points {columns rows} {
    global spare_block obstacles island_width island_height
    set core [$spare_block getCoreArea]
    set pitch_x [expr {double([$core dx]) / $columns}]
    set pitch_y [expr {double([$core dy]) / $rows}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
            set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
            set x0 [expr {$x - $island_width / 2 - $island_height}]
            set x1 [expr {$x + $island_width / 2 + $island_height}]
            set y0 [expr {$y - $island_height}]
            set y1 [expr {$y + $island_height}]
            set clear 1
            foreach obstacle $obstacles {
                lassign $obstacle left bottom right top
                if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend points [list $column $row $x $y]
            }
        }
    }
    return $points
}

# Pick the grid nearest the target
set spare_share 0.01
set target [expr {round($spare_share * $design_cells)}]
set core [$spare_block getCoreArea]
set aspect [expr {double([$core dy]) / [$core dx]}]
set best {}
for {set columns 2} {$columns <= 40} {incr columns} {
    set rows [expr {max(1, round($columns * $aspect))}]
    set points [spare_grid_points $columns $rows]
    set miss [expr {abs([llength $points] * $island_size - $target)}]
    if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss $columns $rows $points]
    }
}
lassign $best miss grid_columns grid_rows grid_points
if {![llength $grid_points]} {
    error "spares: no grid point clears the macros and blockages"
}
set spare_count [expr {[llength $grid_points] * $island_size}]
puts [format "spares: grid %d columns by %d rows, %.2f x %.2f um pitch, %d of %d points clear of macros and blockages" \
    $grid_columns $grid_rows [expr {double([$core dx]) / $grid_columns / $dbu}] \
    [expr {double([$core dy]) / $grid_rows / $dbu}] [llength $grid_points] [expr {$grid_columns * $grid_rows}]]
puts [format "spares: %d islands of %d cells, %d cells, %.2f %% of %d standard cells (target %d)" \
    [llength $grid_points] $island_size $spare_count [expr {100.0 * $spare_count / $design_cells}] \
    $design_cells $target]
puts "spares: island [join [lmap {kind master_name level} $island { set master_name }] { }] (AO22x1 for MUX2)"
puts "spares: names spare_<column>_<row>_<kind>_<index>, kinds [join [dict keys $spare_masters] { }]"

# Index rows by bottom edge
set row_index [dict create]
foreach row [$spare_block getRows] {
    dict lappend row_index [[$row getBBox] yMin] $row
}

# Find the row segment under a point
proc spare_row_at {x y} {
    global row_index island_height
    dict for {bottom rows} $row_index {
        if {$y < $bottom || $y >= $bottom + $island_height} {
            continue
        }
        foreach row $rows {
            set box [$row getBBox]
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                return $row
            }
        }
    }
    error "spares: no row under ($x, $y)"
}

# Build the islands
set clock_net [[$spare_block findBTerm core_clk] getNet]
set quiet_cells {}
set table {}
foreach point $grid_points {
    lassign $point column row x y
    set prefix spare_${column}_${row}
    set segment [spare_row_at $x $y]
    set box [$segment getBBox]
    set site [[$segment getSite] getWidth]
    set origin [lindex [$segment getOrigin] 0]
    set left [expr {$origin + round(($x - $island_width / 2 - $origin) / double($site)) * $site}]
    set left [expr {max([$box xMin], min($left, [$box xMax] - $island_width))}]

    # Create the tie nets
    set tie_nets [dict create]
    foreach level {low high} {
        set net [odb::dbNet_create $spare_block ${prefix}_$level]
        if {$net eq "NULL"} {
            error "spares: net ${prefix}_$level exists already"
        }
        dict set tie_nets $level $net
    }

    # Create and tie the cells
    set x_next $left
    foreach {kind master_name level} $island {
        set name ${prefix}_${kind}_0
        set inst [odb::dbInst_create $spare_block [dict get $spare_masters $kind] $name]
        if {$inst eq "NULL"} {
            error "spares: cell $name exists already"
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [string match tie* $kind])} {
                $iterm connect [dict get $tie_nets $level]
            }
        }
        $inst setOrient [$segment getOrient]
        $inst setLocation $x_next [$box yMin]
        $inst setPlacementStatus PLACED
        incr x_next [[$inst getMaster] getWidth]
        if {$kind ne "flop"} {
            lappend quiet_cells $name
        }
    }
    lappend table [list $prefix [expr {double($left) / $dbu}] [expr {double([$box yMin]) / $dbu}] $island_size]
}
global_connect

# Keep repair off the gates and tie cells. The flop stays free, because the tree builder skips a dont_touch
# sink and would leave it unclocked. An ECO must unset_dont_touch a spare before rewiring it, since the
# database refuses to disconnect a pin of a dont_touch cell.
set_dont_touch $quiet_cells
puts "spares: dont_touch on [llength $quiet_cells] gates and tie cells, none on the [llength $grid_points] flops"

# Write the island table
set channel [open $results_dir/spare_cells.txt w]
puts $channel "# grid $grid_columns x $grid_rows, [llength $grid_points] islands of $island_size cells, $spare_count cells"
puts $channel "# island [join [lmap {kind master_name level} $island { set master_name }] { }]"
puts $channel "# names spare_<column>_<row>_<kind>_<index>, x and y of the lower left corner before legalization, in um"
puts $channel [format "%-12s %9s %9s %6s" prefix x y cells]
foreach entry $table {
    puts $channel [format "%-12s %9.3f %9.3f %6d" {*}$entry]
}
close $channel
puts "spares: islands listed in $results_dir/spare_cells.txt"
