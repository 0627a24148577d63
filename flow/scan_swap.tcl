# Scan flop swap

# Find the design
set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]
set scan_en_net [$::scan_block findNet scan_en]
if {$scan_en_net eq "NULL"} {
    error "scan_swap: no net scan_en"
}

# Reset synchronizer stages stay plain flops, since scan_mode bypasses them and they hold no test data
if {![info exists ::scan_keep_plain]} {
    set ::scan_keep_plain {*reset_sync* *rst_sync*}
}

proc scan_find_master {name} {
    foreach lib [$::scan_db getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
    }
    return NULL
}

proc scan_is_plain_kept {name} {
    foreach pattern $::scan_keep_plain {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Collect the plain flops
set swaps {}
set kept 0
foreach inst [$::scan_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
        continue
    }
    if {[scan_is_plain_kept [$inst getName]]} {
        incr kept
        continue
    }
    lappend swaps $inst SDFHx${size}_ASAP7_75t_$flavour
}

# Replace each one by its scan twin under the same name and place
# The twin has two more pins, which swapMaster refuses, so the instance is made anew.
set swapped 0
foreach {inst twin_name} $swaps {
    set twin [scan_find_master $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no master $twin_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $::scan_block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }

    # Tie SE to scan_en and SI to the flop's own D until the chains are stitched, so that the flop loads D in
    # either state of scan_en.
    [$inst findITerm SE] connect $scan_en_net
    if {[dict get $nets D] ne "NULL"} {
        [$inst findITerm SI] connect [dict get $nets D]
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    incr swapped
}

puts "scan_swap: $swapped flops swapped to scan flops, $kept kept plain by name"
