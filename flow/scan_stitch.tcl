# Scan chain stitching by location

set ::stitch_block [ord::get_db_block]
set stitch_core_chains 15
if {![info exists ::scan_chain_file]} {
    set ::scan_chain_file build/che/scan_chains.txt
}

proc stitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc stitch_is_repeater {master_name} {
    regexp {^(BUF|HB|INV|CKINV)} $master_name
}

# Trace a clock pin back to its port, noting the nearest clock gate
proc stitch_clock_source {iterm} {
    set gate root
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gate]
            }
        }
        set driver [stitch_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            if {$gate eq "root"} {
                set gate [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[stitch_is_repeater $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return {}
}

# Find the flops within a few cells behind a data pin
proc stitch_source_flops {iterm} {
    set flops {}
    set seen [dict create]
    set todo [list [list [$iterm getNet] 0]]
    while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item net depth
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set driver [stitch_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend flops $inst
            continue
        }
        if {$depth >= 3} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend todo [list [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $flops
}

# Sort key of a serpentine through bands of about 5 um
proc stitch_key {inst} {
    lassign [$inst getLocation] x y
    set band [expr {$y / $::stitch_band}]
    if {$band % 2} {
        set x [expr {$::stitch_width - $x}]
    }
    return [expr {$band * ($::stitch_width + 1) + $x}]
}

proc stitch_order {insts} {
    set keyed [lmap inst $insts { list [stitch_key $inst] $inst }]
    lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }
}

set ::stitch_band [expr {5 * [$::stitch_block getDbUnitsPerMicron]}]
set ::stitch_width [[$::stitch_block getDieArea] xMax]

# Sort the scan flops by clock and clock gate
set clock_of [dict create]
set branches [dict create]
set unknown {}
foreach inst [$::stitch_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [stitch_clock_source [$inst findITerm CLK]]
    lassign $source port gate
    if {$port ni {core_clk ring_clk}} {
        lappend unknown [$inst getName]
        continue
    }
    dict set clock_of $inst $port
    dict lappend branches [list $port $gate] $inst
}
if {[llength $unknown]} {
    error "scan_stitch: [llength $unknown] scan flops on no known clock, such as [lindex $unknown 0]"
}

# Mark the flops that take data from the other clock, synchronizer first stages among them
set first_stages [dict create]
dict for {inst port} $clock_of {
    foreach source [stitch_source_flops [$inst findITerm D]] {
        set clock_pin [$source findITerm CLK]
        if {$clock_pin eq "NULL"} {
            continue
        }
        set source_port [lindex [stitch_clock_source $clock_pin] 0]
        if {$source_port ne "" && $source_port ne $port} {
            dict set first_stages $inst 1
            break
        }
    }
}

# Order each clock's flops branch by branch
proc stitch_domain_order {branches clock} {
    set keyed {}
    dict for {branch insts} $branches {
        if {[lindex $branch 0] ne $clock} {
            continue
        }
        set xs 0
        set ys 0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            incr xs $x
            incr ys $y
        }
        set count [llength $insts]
        set band [expr {$ys / $count / $::stitch_band}]
        set x [expr {$xs / $count}]
        if {$band % 2} {
            set x [expr {$::stitch_width - $x}]
        }
        lappend keyed [list [expr {$band * ($::stitch_width + 1) + $x}] $insts]
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend ordered {*}[stitch_order [lindex $pair 1]]
    }
    return $ordered
}

set core_order [stitch_domain_order $branches core_clk]
set ring_order [stitch_domain_order $branches ring_clk]
if {[llength $core_order] < $stitch_core_chains || [llength $ring_order] < 1} {
    error "scan_stitch: too few scan flops ([llength $core_order] on core_clk, [llength $ring_order] on ring_clk)"
}

# Cut the core order into chains of equal length
set chains {}
set count [llength $core_order]
for {set chain 0} {$chain < $stitch_core_chains} {incr chain} {
    set first [expr {$chain * $count / $stitch_core_chains}]
    set last [expr {($chain + 1) * $count / $stitch_core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains $ring_order

# Turn each chain so that its ends lie nearer its scan_in and scan_out pins. The scan ports keep their
# func-mode budget at every grade, which at 625 ps leaves too little for a wire across the die to a far chain end.
proc stitch_pin_distance {name inst} {
    set bterm [$::stitch_block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] x y
    expr {abs($x - $pin_x) + abs($y - $pin_y)}
}

set index 0
set chains [lmap flops $chains {
    set input "scan_in\[$index\]"
    set output "scan_out\[$index\]"
    incr index
    set head [lindex $flops 0]
    set tail [lindex $flops end]
    set kept [expr {[stitch_pin_distance $input $head] + [stitch_pin_distance $output $tail]}]
    set turned [expr {[stitch_pin_distance $input $tail] + [stitch_pin_distance $output $head]}]
    if {$turned < $kept} {
        set flops [lreverse $flops]
    }
    set flops
}]

# Move a synchronizer first stage away from the end of its chain
set chains [lmap flops $chains {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0 && [dict exists $first_stages [lindex $flops $index]]} {incr index -1} {}
    if {$index < 0} {
        error "scan_stitch: a chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set end [lindex $flops $last]
        lset flops $last [lindex $flops $index]
        lset flops $index $end
    }
    set flops
}]

proc stitch_port_net {name} {
    set bterm [$::stitch_block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    return [$bterm getNet]
}

proc stitch_remove_unloaded_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver [stitch_driver $net]
    if {[llength [$net getITerms]] == 1 && $driver ne "NULL"
            && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

# Drive a scan output from the chain's last flop, through the port's own buffer where it has one
proc stitch_drive_output {port_name net last_flop} {
    set port_net [stitch_port_net $port_name]
    set driver [stitch_driver $port_net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        stitch_remove_unloaded_tie $old
        return
    }
    if {$driver ne "NULL"} {
        set tie [$driver getInst]
        $driver disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $::stitch_block [stitch_buffer_master] ${port_name}_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
}

proc stitch_buffer_master {} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster BUFx2_ASAP7_75t_L]
        if {$master ne "NULL"} {
            return $master
        }
    }
    error "scan_stitch: no BUFx2_ASAP7_75t_L"
}

# Stitch scan_in[i], chain i, scan_out[i]
file mkdir [file dirname $::scan_chain_file]
set report [open $::scan_chain_file w]
set index 0
foreach flops $chains {
    set net [stitch_port_net "scan_in\[$index\]"]
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::stitch_block "scan_chain_${index}_[$inst getName]"]
            $output connect $net
        }
    }
    stitch_drive_output "scan_out\[$index\]" $net [lindex $flops end]

    set clock [dict get $clock_of [lindex $flops 0]]
    set gates [llength [lsort -unique [lmap inst $flops { lindex [stitch_clock_source [$inst findITerm CLK]] 1 }]]]
    puts $report "chain $index clock $clock length [llength $flops] branches $gates"
    foreach inst $flops {
        puts $report "  [$inst getName]"
    }
    puts "scan_stitch: chain $index on $clock, [llength $flops] flops over $gates clock gate branches"
    incr index
}
close $report
puts "scan_stitch: [dict size $first_stages] flops that take data from the other clock kept off the chain ends"
puts "scan_stitch: chains listed in $::scan_chain_file"
