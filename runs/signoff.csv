name,figure,value
rls_tile,bench_update_cycles,59
rls_tile,cell_area_um2,7723.58
rls_tile,core_area_um2,11645.3
rls_tile,die_area_um2,12130.6
rls_tile,excepted_endpoints,0
rls_tile,exceptions,3
rls_tile,hold_slack_ns,0.008669
rls_tile,period_ns,0.952
rls_tile,power_mw,22.1978
rls_tile,setup_slack_ns,0.028074
rls_tile,synth_cells,42931
rls_tile,timed_endpoints,57021
rls_tile,wire_length_um,204767
