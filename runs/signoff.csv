name,figure,value
vardar_ddnp,bench_retry_cycles,55705
vardar_ddnp,cell_area_um2,11685.7
vardar_ddnp,core_area_um2,59578.3
vardar_ddnp,die_area_um2,61724.8
vardar_ddnp,excepted_endpoints,4
vardar_ddnp,exceptions,4
vardar_ddnp,hold_slack_ns,0.009182
vardar_ddnp,max_delays_ns,12.778
vardar_ddnp,period_ns,1.111
vardar_ddnp,power_mw,52.3171
vardar_ddnp,setup_slack_ns,0.030867
vardar_ddnp,synth_cells,67308
vardar_ddnp,timed_endpoints,53102
vardar_ddnp,wire_length_um,589381
vardar_ddnp_1ghz,bench_retry_cycles,55705
vardar_ddnp_1ghz,cell_area_um2,11793.9
vardar_ddnp_1ghz,core_area_um2,59578.3
vardar_ddnp_1ghz,die_area_um2,61724.8
vardar_ddnp_1ghz,excepted_endpoints,4
vardar_ddnp_1ghz,exceptions,4
vardar_ddnp_1ghz,hold_slack_ns,0.013335
vardar_ddnp_1ghz,max_delays_ns,12.667
vardar_ddnp_1ghz,period_ns,1
vardar_ddnp_1ghz,power_mw,58.1009
vardar_ddnp_1ghz,setup_slack_ns,0.034613
vardar_ddnp_1ghz,synth_cells,67860
vardar_ddnp_1ghz,timed_endpoints,53102
vardar_ddnp_1ghz,wire_length_um,619902
