# ECO 1 target netlist

source [file join [file dirname [info script]] common.tcl]
set start_dir $::env(CHE_ECO_START)
set target $results_dir/eco1_target.v

# Read the patched netlist
read_lef $tech_lef
foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_libraries
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Swap the flops for scan flops as the floorplan stage does
source $scan_swap_script

# Give every flop the master it has in the routed layout, so that the netlist update keeps the sizes that
# repair chose there
set channel [open $start_dir/che.v]
set routed_masters [dict create]
foreach {line master name} [regexp -all -inline -line {^\s*((?:SDFH|DFFHQN)\S+)\s+\\?(\S+)\s+\(} [read $channel]] {
    dict set routed_masters [string map {[ \\[ ] \\]} $name] $master
}
close $channel
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFHQN)} $master_name]} {
        continue
    }
    if {![dict exists $routed_masters $name]} {
        error "eco1_target: flop $name is not in the routed netlist"
    }
    set routed [dict get $routed_masters $name]
    if {$routed ne $master_name} {
        set master [[ord::get_db] findMaster $routed]
        if {$master eq "NULL" || ![$inst swapMaster $master]} {
            error "eco1_target: $name cannot take $routed"
        }
        incr resized
    }
}
puts "eco1_target: [dict size $routed_masters] flops in the routed netlist, $resized resized to match it"

# Stitch the chains in the routed layout's order
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco1_target: no port $name"
    }
    return [$bterm getNet]
}

set channel [open $start_dir/scan_chains.txt]
set chains {}
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+)} $line -> index]} {
        lappend chains $index {}
    } elseif {[string trim $line] ne ""} {
        set flops [lindex $chains end]
        lappend flops [string trim $line]
        lset chains end $flops
    }
}
close $channel

set stitched 0
foreach {index names} $chains {
    set net [port_net "scan_in\[$index\]"]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco1_target: chain $index flop $name is not in the patched netlist"
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_$name"]
            $output connect $net
        }
        incr stitched
    }

    # Drive the scan output from the last flop in place of its tie
    set port [port_net "scan_out\[$index\]"]
    foreach iterm [$port getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out\[$index\]_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port
}
puts "eco1_target: [expr {[llength $chains] / 2}] chains of $stitched flops stitched in the routed order"

write_verilog $target
puts "eco1_target: wrote $target"
