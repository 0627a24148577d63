# Binnacle-CHE routing

source [file join [file dirname [info script]] common.tcl]
open_stage 5_cts placement

# Route globally with less capacity on the crowded lower layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage 6_1_global_route

# Repair on global routes and route the changed nets again
global_route -start_incremental
repair_design
guard_slvt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 6_1_global_route
save_stage 6_1_global_route

# Route in detail only close to timing closure, since the router cannot mend a far miss
set setup_wns [sta::worst_slack -max]
if {$setup_wns < -$route_wns_limit} {
    error [format "setup misses by %.1f ps on global routes, over the %.1f ps allowed for detailed routing" \
        [expr {-$setup_wns}] $route_wns_limit]
}
detailed_route -output_drc $results_dir/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1

# Repair antennas with metal bridges and route again. The ASAP7 rules define none, so this seldom acts.
set antenna_count [check_antennas -report_file $results_dir/antenna.rpt]
puts "antenna violations: $antenna_count"
if {$antenna_count > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $results_dir/route_drc.rpt -verbose 1
    puts "antenna violations after repair: [check_antennas -report_file $results_dir/antenna.rpt]"
}

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_route
extract_stage 6_route
report_stage 6_route
