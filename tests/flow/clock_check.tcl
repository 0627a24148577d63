# Clock insertion and skew check

source flow/common.tcl

set stage 5_cts
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
open_stage $stage
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(CHECK_SPEF)
    }
} else {
    estimate_parasitics -placement
}
puts "clock check on $stage: insertion at most $max_insertion ps, skew at most $max_skew ps"

# Latency of one clock pin at one corner, midway between early and late arrival
proc pin_latency {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    expr {($early + $late) / 2}
}

# Collect the register and macro clock pins of each clock
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [get_pins [$inst getName]/clk]
    }
}

set failed 0
foreach clock {core_clk ring_clk} {
    set pins [all_registers -clock $clock -clock_pins]
    if {$clock eq "core_clk"} {
        set pins [concat $pins $macro_pins]
    }
    foreach corner {slow fast} {
        set latencies {}
        set macro_latencies {}
        foreach pin $pins {
            set latency [pin_latency $pin $clock $corner]
            if {$latency eq {}} {
                continue
            }
            lappend latencies [list $latency [get_full_name $pin]]
            if {$pin in $macro_pins} {
                lappend macro_latencies $latency
            }
        }
        if {![llength $latencies]} {
            puts "  $clock $corner: no clock pin has an arrival"
            set failed 1
            continue
        }
        set sorted [lsort -real -index 0 $latencies]
        lassign [lindex $sorted 0] low low_pin
        lassign [lindex $sorted end] high high_pin
        set skew [expr {$high - $low}]
        set verdict pass
        if {$high > $max_insertion || $skew > $max_skew} {
            set verdict FAIL
            set failed 1
        }
        puts [format "  %-8s %-4s %6d pins  insertion %6.1f ps  skew %5.1f ps  %s" \
            $clock $corner [llength $latencies] $high $skew $verdict]
        puts "           earliest $low_pin"
        puts "           latest   $high_pin"
        if {[llength $macro_latencies]} {
            puts [format "           macros %.1f to %.1f ps" [tcl::mathfunc::min {*}$macro_latencies] \
                [tcl::mathfunc::max {*}$macro_latencies]]
        }
    }
}

if {$failed} {
    puts "CLOCK CHECK FAIL"
    exit 1
}
puts "CLOCK CHECK PASS"
