name,figure,value
vardar_ddnp,bench_retry_cycles,55705
vardar_ddnp,cell_area_um2,10379.6
vardar_ddnp,core_area_um2,57788.6
vardar_ddnp,die_area_um2,59902.8
vardar_ddnp,excepted_endpoints,4
vardar_ddnp,exceptions,4
vardar_ddnp,hold_slack_ns,0.012806
vardar_ddnp,max_delays_ns,12.778
vardar_ddnp,period_ns,1.111
vardar_ddnp,power_mw,51.943
vardar_ddnp,setup_slack_ns,0.035848
vardar_ddnp,synth_cells,60740
vardar_ddnp,timed_endpoints,45344
vardar_ddnp,wire_length_um,546507
vardar_ddnp_1ghz,bench_retry_cycles,55705
vardar_ddnp_1ghz,cell_area_um2,10611.6
vardar_ddnp_1ghz,core_area_um2,57788.6
vardar_ddnp_1ghz,die_area_um2,59902.8
vardar_ddnp_1ghz,excepted_endpoints,4
vardar_ddnp_1ghz,exceptions,4
vardar_ddnp_1ghz,hold_slack_ns,0.010892
vardar_ddnp_1ghz,max_delays_ns,12.667
vardar_ddnp_1ghz,period_ns,1
vardar_ddnp_1ghz,power_mw,57.3777
vardar_ddnp_1ghz,setup_slack_ns,0.020513
vardar_ddnp_1ghz,synth_cells,60740
vardar_ddnp_1ghz,timed_endpoints,45344
vardar_ddnp_1ghz,wire_length_um,555650
