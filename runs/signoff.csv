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
vardar_ddnp_1ghz,bench_retry_cycles,55705
vardar_ddnp_1ghz,cell_area_um2,11925.8
vardar_ddnp_1ghz,core_area_um2,59578.3
vardar_ddnp_1ghz,die_area_um2,61724.8
vardar_ddnp_1ghz,excepted_endpoints,4
vardar_ddnp_1ghz,exceptions,4
vardar_ddnp_1ghz,hold_slack_ns,0.00939
vardar_ddnp_1ghz,max_delays_ns,12.667
vardar_ddnp_1ghz,period_ns,1
vardar_ddnp_1ghz,power_mw,58.8433
vardar_ddnp_1ghz,setup_slack_ns,0.024622
vardar_ddnp_1ghz,synth_cells,66556
vardar_ddnp_1ghz,timed_endpoints,52646
vardar_ddnp_1ghz,wire_length_um,551030
vardar_ddnp_1ghz_abort,bench_retry_cycles,55705
vardar_ddnp_1ghz_abort,cell_area_um2,12042.3
vardar_ddnp_1ghz_abort,core_area_um2,59578.3
vardar_ddnp_1ghz_abort,die_area_um2,61724.8
vardar_ddnp_1ghz_abort,excepted_endpoints,4
vardar_ddnp_1ghz_abort,exceptions,4
vardar_ddnp_1ghz_abort,hold_slack_ns,0.012774
vardar_ddnp_1ghz_abort,max_delays_ns,12.667
vardar_ddnp_1ghz_abort,period_ns,1
vardar_ddnp_1ghz_abort,power_mw,58.9345
vardar_ddnp_1ghz_abort,setup_slack_ns,0.030292
vardar_ddnp_1ghz_abort,synth_cells,66706
vardar_ddnp_1ghz_abort,timed_endpoints,52750
vardar_ddnp_1ghz_abort,wire_length_um,573574
vardar_ddnp_abort,bench_retry_cycles,55705
vardar_ddnp_abort,cell_area_um2,11889
vardar_ddnp_abort,core_area_um2,59578.3
vardar_ddnp_abort,die_area_um2,61724.8
vardar_ddnp_abort,excepted_endpoints,4
vardar_ddnp_abort,exceptions,4
vardar_ddnp_abort,hold_slack_ns,0.01259
vardar_ddnp_abort,max_delays_ns,12.778
vardar_ddnp_abort,period_ns,1.111
vardar_ddnp_abort,power_mw,53.8099
vardar_ddnp_abort,setup_slack_ns,0.022143
vardar_ddnp_abort,synth_cells,66282
vardar_ddnp_abort,timed_endpoints,52750
vardar_ddnp_abort,wire_length_um,576083
