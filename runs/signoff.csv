name,figure,value
rls_solver,bench_update_cycles,59
rls_solver,bench_workload_end_ns,13205
rls_solver,bench_workload_start_ns,1353
rls_solver,cell_area_um2,4051.04
rls_solver,core_area_um2,139969
rls_solver,die_area_um2,141689
rls_solver,excepted_endpoints,8
rls_solver,exceptions,8
rls_solver,hold_slack_ns,0.009123
rls_solver,max_delays_ns,0.476
rls_solver,period_ns,0.952
rls_solver,power_mw,192.208
rls_solver,setup_slack_ns,0.009617
rls_solver,synth_cells,13776
rls_solver,timed_endpoints,27436
rls_solver,wire_length_um,606702
rls_tile,bench_update_cycles,59
rls_tile,cell_area_um2,7695.31
rls_tile,core_area_um2,11372.9
rls_tile,die_area_um2,11841.3
rls_tile,excepted_endpoints,0
rls_tile,exceptions,3
rls_tile,hold_slack_ns,0.008652
rls_tile,period_ns,0.952
rls_tile,power_mw,17.5435
rls_tile,setup_slack_ns,0.022454
rls_tile,synth_cells,41564
rls_tile,timed_endpoints,57769
rls_tile,wire_length_um,211908
