# Crossbar distance and lane density check

source flow/common.tcl

set stage 4_1_global
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
open_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "crossbar check on $stage: paths at most $xbar_max_distance um, lane density at most $lane_density_limit"

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan input and enable of a scan flop. A scan link runs only in shift mode at 200 MHz, so it is no crossbar
# stage, and the stitch may join flops of distant clock gate branches.
proc is_scan_pin {iterm} {
    expr {[[$iterm getMTerm] getName] in {SI SE} && [string match SDF* [[[$iterm getInst] getMaster] getName]]}
}

# Registers and macros one logic stage away through the data pins, in either direction
proc stage_ends {inst direction} {
    set ends [dict create]
    set todo {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK} || [is_scan_pin $iterm]} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend todo [$iterm getNet]
        }
    }
    set seen [dict create]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net eq "NULL" || [dict exists $seen $net] || [$net isSpecial]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst} {
                continue
            }
            set wanted [expr {$direction eq "in" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
            if {!$wanted} {
                continue
            }
            if {[is_register $other] || [[$other getMaster] isBlock]} {
                if {!([$iterm isInputSignal] && ([$iterm isClocked] || [is_scan_pin $iterm]))} {
                    dict set ends $other 1
                }
                continue
            }
            foreach next [$other getITerms] {
                if {($direction eq "in" && [$next isInputSignal]) || ($direction eq "out" && [$next isOutputSignal])} {
                    lappend todo [$next getNet]
                }
            }
        }
    }
    dict keys $ends
}

# Measure every register-to-register path into and out of a crossbar register
set paths {}
set crossbar 0
foreach inst [$block getInsts] {
    if {![string match $xbar_pattern [$inst getName]] || ![is_register $inst]} {
        continue
    }
    incr crossbar
    lassign [centre $inst] x y
    foreach direction {in out} {
        foreach other [stage_ends $inst $direction] {
            lassign [centre $other] other_x other_y
            set distance [expr {double(abs($x - $other_x) + abs($y - $other_y)) / $dbu}]
            if {$direction eq "in"} {
                lappend paths [list $distance [$other getName] [$inst getName]]
            } else {
                lappend paths [list $distance [$inst getName] [$other getName]]
            }
        }
    }
}
set failed 0
set report $results_dir/crossbar_paths.txt
set channel [open $report w]
set over 0
foreach path [lsort -real -decreasing -index 0 $paths] {
    lassign $path distance from to
    puts $channel [format "%8.1f um  %s -> %s" $distance $from $to]
    if {$distance > $xbar_max_distance} {
        incr over
    }
}
close $channel
if {!$crossbar} {
    puts "  no register matches $xbar_pattern"
    set failed 1
} else {
    puts [format "  %d crossbar registers, %d paths, longest %.1f um, %d over the limit; every path in %s" \
        $crossbar [llength $paths] [lindex [lsort -real -decreasing -index 0 $paths] 0 0] $over $report]
    foreach path [lrange [lsort -real -decreasing -index 0 $paths] 0 4] {
        puts [format "    %7.1f um  %s -> %s" {*}$path]
    }
    if {$over} {
        set failed 1
    }
}

# Measure the cell density in bins that hold lane cells, over the free area of each bin. The measure is one of
# global placement: a database behind the tree and fill has CHECK_DENSITY=0, and the density goes unjudged.
set check_density [expr {![info exists ::env(CHECK_DENSITY)] || $::env(CHECK_DENSITY)}]
if {!$check_density} {
    puts "  lane density not judged on $stage (CHECK_DENSITY=0)"
}
set core [$block getCoreArea]
set bin [expr {round($density_bin * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
set used [dict create]
set lanes [dict create]
set blocked [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set x0 [expr {[$core xMin] + $column * $bin}]
                set y0 [expr {[$core yMin] + $row * $bin}]
                set width [expr {min([$box xMax], $x0 + $bin) - max([$box xMin], $x0)}]
                set height [expr {min([$box yMax], $y0 + $bin) - max([$box yMin], $y0)}]
                if {$width > 0 && $height > 0} {
                    dict incr blocked "$column $row" [expr {$width * $height}]
                }
            }
        }
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    lassign [centre $inst] x y
    set key "[expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]"
    dict incr used $key [expr {[$master getWidth] * [$master getHeight]}]
    if {[string match $lane_pattern [$inst getName]]} {
        dict incr lanes $key
    }
}
set worst 0.0
set worst_bin {}
set dense 0
dict for {key count} $lanes {
    set free [expr {double($bin) * $bin - ([dict exists $blocked $key] ? [dict get $blocked $key] : 0)}]
    if {$free < 0.25 * $bin * $bin} {
        continue
    }
    set density [expr {[dict get $used $key] / $free}]
    if {$density > $lane_density_limit} {
        incr dense
    }
    if {$density > $worst} {
        set worst $density
        set worst_bin $key
    }
}
if {!$check_density} {
} elseif {![dict size $lanes]} {
    puts "  no cell matches $lane_pattern"
    set failed 1
} else {
    lassign $worst_bin column row
    puts [format "  lane density: %d bins of %.0f um, worst %.2f at (%.0f, %.0f) um, %d bins over %.2f" \
        [dict size $lanes] $density_bin $worst [expr {[$core xMin] / double($dbu) + $column * $density_bin}] \
        [expr {[$core yMin] / double($dbu) + $row * $density_bin}] $dense $lane_density_limit]
    if {$dense} {
        set failed 1
    }
}

if {$failed} {
    puts "CROSSBAR CHECK FAIL"
    exit 1
}
puts "CROSSBAR CHECK PASS"
