name,figure,value
vardar_ddnp,bench_retry_cycles,55705
vardar_ddnp,cell_area_um2,11794.2
vardar_ddnp,core_area_um2,59578.3
vardar_ddnp,die_area_um2,61724.8
vardar_ddnp,excepted_endpoints,4
vardar_ddnp,exceptions,4
vardar_ddnp,hold_slack_ns,0.010983
vardar_ddnp,max_delays_ns,12.778
vardar_ddnp,period_ns,1.111
vardar_ddnp,power_mw,53.7165
vardar_ddnp,setup_slack_ns,0.032859
vardar_ddnp,synth_cells,66002
vardar_ddnp,timed_endpoints,52646
vardar_ddnp,wire_length_um,552954
