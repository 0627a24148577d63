name,figure,value
che,bench_bank_conflicts,0
che,bench_grid_cycles,50980
che,bench_pass_efficiency_pct,100
che,cell_area_um2,15333.6
che,core_area_um2,40431.6
che,die_area_um2,42587.4
che,excepted_endpoints,5588
che,exceptions,10
che,hold_slack_ns,0.006555
che,max_delays_ns,5.68
che,period_ns,0.68
che,power_mw,96.7726
che,setup_slack_ns,0.067721
che,synth_cells,84025
che,timed_endpoints,77429
che,wire_length_um,754994
che_1600,bench_bank_conflicts,0
che_1600,bench_grid_cycles,50980
che_1600,bench_pass_efficiency_pct,100
che_1600,cell_area_um2,15333.6
che_1600,core_area_um2,40431.6
che_1600,die_area_um2,42587.4
che_1600,excepted_endpoints,5588
che_1600,exceptions,10
che_1600,hold_slack_ns,0.006555
che_1600,max_delays_ns,5.625
che_1600,period_ns,0.625
che_1600,power_mw,104.832
che_1600,setup_slack_ns,0.012721
che_1600,synth_cells,84025
che_1600,timed_endpoints,77429
che_1600,wire_length_um,754994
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
che_eco3,bench_bank_conflicts,0
che_eco3,bench_grid_cycles,50980
che_eco3,bench_pass_efficiency_pct,100
che_eco3,cell_area_um2,15333.6
che_eco3,core_area_um2,40431.6
che_eco3,die_area_um2,42587.4
che_eco3,excepted_endpoints,5588
che_eco3,exceptions,10
che_eco3,hold_slack_ns,0.006555
che_eco3,max_delays_ns,5.68
che_eco3,period_ns,0.68
che_eco3,power_mw,96.7727
che_eco3,setup_slack_ns,0.06772
che_eco3,synth_cells,84688
che_eco3,timed_endpoints,77429
che_eco3,wire_length_um,755021
che_eco3_1600,bench_bank_conflicts,0
che_eco3_1600,bench_grid_cycles,50980
che_eco3_1600,bench_pass_efficiency_pct,100
che_eco3_1600,cell_area_um2,15333.6
che_eco3_1600,core_area_um2,40431.6
che_eco3_1600,die_area_um2,42587.4
che_eco3_1600,excepted_endpoints,5588
che_eco3_1600,exceptions,10
che_eco3_1600,hold_slack_ns,0.006555
che_eco3_1600,max_delays_ns,5.625
che_eco3_1600,period_ns,0.625
che_eco3_1600,power_mw,104.832
che_eco3_1600,setup_slack_ns,0.01272
che_eco3_1600,synth_cells,84688
che_eco3_1600,timed_endpoints,77429
che_eco3_1600,wire_length_um,755021
che_eco4,bench_bank_conflicts,0
che_eco4,bench_grid_cycles,50980
che_eco4,bench_pass_efficiency_pct,100
che_eco4,cell_area_um2,15333.6
che_eco4,core_area_um2,40431.6
che_eco4,die_area_um2,42587.4
che_eco4,excepted_endpoints,5576
che_eco4,exceptions,10
che_eco4,hold_slack_ns,0.006499
che_eco4,max_delays_ns,5.68
che_eco4,period_ns,0.68
che_eco4,power_mw,96.7728
che_eco4,setup_slack_ns,0.0673
che_eco4,synth_cells,85712
che_eco4,timed_endpoints,77429
che_eco4,wire_length_um,755175
che_eco4_1600,bench_bank_conflicts,0
che_eco4_1600,bench_grid_cycles,50980
che_eco4_1600,bench_pass_efficiency_pct,100
che_eco4_1600,cell_area_um2,15333.6
che_eco4_1600,core_area_um2,40431.6
che_eco4_1600,die_area_um2,42587.4
che_eco4_1600,excepted_endpoints,5576
che_eco4_1600,exceptions,10
che_eco4_1600,hold_slack_ns,0.006499
che_eco4_1600,max_delays_ns,5.625
che_eco4_1600,period_ns,0.625
che_eco4_1600,power_mw,104.832
che_eco4_1600,setup_slack_ns,0.0123
che_eco4_1600,synth_cells,85712
che_eco4_1600,timed_endpoints,77429
che_eco4_1600,wire_length_um,755175
