name,figure,value
che,bench_bank_conflicts,0
che,bench_grid_cycles,50980
che,bench_pass_efficiency_pct,100
che,cell_area_um2,14643.8
che,core_area_um2,40431.6
che,die_area_um2,42587.4
che,excepted_endpoints,5586
che,exceptions,10
che,hold_slack_ns,0.007629
che,max_delays_ns,5.68
che,period_ns,0.68
che,power_mw,137.484
che,setup_slack_ns,0.025508
che,synth_cells,82027
che,timed_endpoints,74566
che,wire_length_um,716058
che_eco1,bench_bank_conflicts,0
che_eco1,bench_grid_cycles,50980
che_eco1,bench_pass_efficiency_pct,100
che_eco1,cell_area_um2,14653.8
che_eco1,core_area_um2,40431.6
che_eco1,die_area_um2,42587.4
che_eco1,excepted_endpoints,5586
che_eco1,exceptions,10
che_eco1,hold_slack_ns,0.008079
che_eco1,max_delays_ns,5.68
che_eco1,period_ns,0.68
che_eco1,power_mw,137.536
che_eco1,setup_slack_ns,0.025508
che_eco1,synth_cells,80054
che_eco1,timed_endpoints,74566
che_eco1,wire_length_um,716987
