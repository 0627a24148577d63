name,figure,value
che,bench_bank_conflicts,0
che,bench_grid_cycles,50980
che,bench_pass_efficiency_pct,100
che,cell_area_um2,14623.4
che,core_area_um2,40431.6
che,die_area_um2,42587.4
che,excepted_endpoints,5586
che,exceptions,10
che,hold_slack_ns,0.005843
che,max_delays_ns,5.68
che,period_ns,0.68
che,power_mw,94.68
che,setup_slack_ns,0.018235
che,synth_cells,79798
che,timed_endpoints,74594
che,wire_length_um,712685
che_eco2,bench_bank_conflicts,0
che_eco2,bench_grid_cycles,50980
che_eco2,bench_pass_efficiency_pct,100
che_eco2,cell_area_um2,14623.4
che_eco2,core_area_um2,40431.6
che_eco2,die_area_um2,42587.4
che_eco2,excepted_endpoints,5586
che_eco2,exceptions,10
che_eco2,hold_slack_ns,0.005848
che_eco2,max_delays_ns,5.68
che_eco2,period_ns,0.68
che_eco2,power_mw,94.685
che_eco2,setup_slack_ns,0.018682
che_eco2,synth_cells,83156
che_eco2,timed_endpoints,74622
che_eco2,wire_length_um,713164
