# Clock insertion and skew check

source flow/common.tcl

set stage 5_cts
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
set modes {func shift}
set corners {slow fast}
set clocks {core_clk ring_clk}
set case_ports {scan_en scan_mode}

# Load the stage without the flow's constraints, since each sign-off mode is read on its own below
read_libraries
read_db $results_dir/$stage.odb
set_wire_values
set ::clock_tree_built 1
set block [ord::get_db_block]
puts "clock check on $stage, modes $modes: insertion at most $max_insertion ps, skew at most $max_skew ps"

# Rise arrival of one clock at one pin and corner, midway between early and late
proc pin_latency {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    expr {($early + $late) / 2}
}

# Ports that reach a pin through the cells in front of it, found in the database so that a pin cut off by a
# constant still names its source
proc source_ports {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set todo [list [[$inst findITerm $pin_name] getNet]]
    set seen [dict create]
    set found {}
    while {[llength $todo] && [dict size $seen] < 256} {
        set todo [lassign $todo net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] ni $found} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend todo [$input getNet]
                }
            }
        }
    }
    return $found
}

# Collect every register clock pin and the macro clock pins, each once
set pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set pins [get_full_name $pin] $pin
}
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/clk]
        dict set pins [get_full_name $pin] $pin
        lappend macro_names [get_full_name $pin]
    }
}
puts "  [dict size $pins] clock pins, [llength $macro_names] of them on macros"

# Read each mode on top of the one before. create_clock replaces both clocks and every mode sets the same
# case ports, and on layout l6 a session with the shift file alone gave the same figures.
set failed 0
foreach mode $modes {
    read_sdc constraints/che_$mode.sdc
    set_propagated_clock [all_clocks]
    if {[info exists ::env(CHECK_SPEF)]} {
        foreach corner $corners {
            read_spef -corner $corner $::env(CHECK_SPEF)
        }
    } else {
        estimate_parasitics -placement
    }
    set held {}
    foreach port $case_ports {
        lappend held "$port=[sta::pin_sim_logic_value [sta::find_pin $port]]"
    }
    puts "mode $mode (constraints/che_$mode.sdc)"

    foreach corner $corners {
        # Sort the pins by the clock that reaches them
        set latencies [dict create]
        set missing {}
        dict for {name pin} $pins {
            set hit 0
            foreach clock $clocks {
                set latency [pin_latency $pin $clock $corner]
                if {$latency ne {}} {
                    dict lappend latencies $clock [list $latency $name]
                    set hit 1
                }
            }
            if {!$hit} {
                lappend missing $name
            }
        }

        # Judge each clock
        foreach clock $clocks {
            if {![dict exists $latencies $clock]} {
                puts [format "  %-5s %-8s %-4s      0 pins  no clock pin has an arrival  FAIL" $mode $clock $corner]
                set failed 1
                continue
            }
            set sorted [lsort -real -index 0 [dict get $latencies $clock]]
            lassign [lindex $sorted 0] low low_pin
            lassign [lindex $sorted end] high high_pin
            set skew [expr {$high - $low}]
            set macro_latencies [lmap item $sorted {
                if {[lindex $item 1] in $macro_names} { lindex $item 0 } else { continue }
            }]
            set verdict pass
            if {$high > $max_insertion || $skew > $max_skew} {
                set verdict FAIL
                set failed 1
            }
            set macros ""
            if {[llength $macro_latencies]} {
                set macros [format "  %d macros %.1f to %.1f ps" [llength $macro_latencies] \
                    [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
            }
            puts [format "  %-5s %-8s %-4s %6d pins  insertion %6.1f ps  skew %5.1f ps%s  %s" \
                $mode $clock $corner [llength $sorted] $high $skew $macros $verdict]
            puts "        earliest $low_pin"
            puts "        latest   $high_pin"
        }

        # Explain every pin without an arrival, or fail on it. A pin held at a constant by the mode's case
        # analysis is explained, any other is a clock pin that its tree does not reach.
        set explained 0
        foreach name $missing {
            set cut [string last / $name]
            set inst_name [string range $name 0 $cut-1]
            set pin_name [string range $name $cut+1 end]
            set ports [source_ports $inst_name $pin_name]
            set source [expr {[llength $ports] ? "reached from [join $ports {, }]" : "reached from no port"}]
            set value [sta::pin_sim_logic_value [dict get $pins $name]]
            if {$value in {0 1}} {
                incr explained
                puts "        no arrival, explained: $name ($source) is held at $value by case analysis ([join $held {, }])"
            } else {
                set failed 1
                puts "        no arrival, FAIL: $name ($source) is not constant, so the tree does not reach it"
            }
        }
        puts [format "  %-5s %-4s %d clock pins without an arrival, %d explained by case analysis" \
            $mode $corner [llength $missing] $explained]
    }
}

if {$failed} {
    puts "CLOCK CHECK FAIL"
    exit 1
}
puts "CLOCK CHECK PASS"
