# Binnacle-CHE failing endpoints of a saved stage, one line each, for scripts/endpoint_classes.py
#
# CLASS_STAGE names the stage (4_place, 5_cts, 6_1_global_route, ...). CLASS_PARASITICS is placement, global,
# spef, or route, which routes a placed stage globally first, as the routing stage does before its repair
# (default placement). CLASS_OUT is the TSV written, CLASS_SLACK the largest setup slack listed, in ps
# (default 0). One path per endpoint, worst first, from the slow corner.

source [file join [file dirname [info script]] common.tcl]

set stage $::env(CLASS_STAGE)
set parasitics [expr {[info exists ::env(CLASS_PARASITICS)] ? $::env(CLASS_PARASITICS) : "placement"}]
set out $::env(CLASS_OUT)
set slack_max [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 0.0}]

if {$stage in {4_1_global 4_place}} {
    open_stage $stage
    load_parasitics placement
} elseif {$parasitics eq "route"} {
    open_stage $stage placement
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    estimate_parasitics -global_routing
} else {
    open_stage $stage $parasitics
}

proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set inst [$pin instance]
    set cell [$inst cell]
    set name [get_name $cell]
    if {[string match fakeram* $name]} {
        return macro
    }
    if {[string match ICG* $name]} {
        return gate
    }
    return register
}

# Times come in seconds from the path objects
set unit 1e12
set channel [open $out w]
puts $channel [join {slack_ps start start_kind end end_kind stages data_ps clock_skew_ps first_cells} "\t"]
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack -corner [sta::find_corner slow]]
foreach path_end $ends {
    set path [$path_end path]
    set end [$path_end pin]
    set pins [$path pins]
    if {[lindex $pins 0] eq $end} {
        set pins [lreverse $pins]
    }
    # The path holds the clock's pins too: the data start is the launching register's output or the input port
    set start [$path_end startpoint]
    set first [expr {[lsearch -exact $pins $start] + 1}]
    set stages 0
    set cells {}
    foreach pin [lrange $pins $first end] {
        if {![$pin is_top_level_port] && [$pin is_driver]} {
            incr stages
            lappend cells [get_name [[$pin instance] cell]]
        }
    }
    set arrival [$path_end data_arrival_time]
    set skew [$path_end clk_skew]
    puts $channel [join [list [format %.1f [expr {[$path_end slack] * $unit}]] [get_full_name $start] [pin_kind $start] \
        [get_full_name $end] [pin_kind $end] $stages [format %.1f [expr {$arrival * $unit}]] [format %.1f [expr {$skew * $unit}]] \
        [join [lrange $cells 0 3] ,]] "\t"]
}
close $channel
puts "endpoint_classes: [llength $ends] endpoints written to $out"
