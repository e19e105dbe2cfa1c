name,figure,value
mdp,bench_bundles_per_cycle,1
mdp,bench_predict_latency_cycles,5
mdp,bench_rollback_latency_cycles,5
mdp,cell_area_um2,9805.66
mdp,core_area_um2,31390.2
mdp,die_area_um2,32206.6
mdp,excepted_endpoints,552
mdp,exceptions,16
mdp,hold_slack_ns,0.008848
mdp,max_delays_ns,0.937
mdp,period_ns,0.9372
mdp,power_mw,95.1992
mdp,setup_slack_ns,0.046057
mdp,synth_cells,66457
mdp,timed_endpoints,62216
mdp,wire_length_um,773126
mdp_1200,bench_bundles_per_cycle,1
mdp_1200,bench_predict_latency_cycles,5
mdp_1200,bench_rollback_latency_cycles,5
mdp_1200,cell_area_um2,9533.21
mdp_1200,core_area_um2,31390.2
mdp_1200,die_area_um2,32206.6
mdp_1200,excepted_endpoints,552
mdp_1200,exceptions,16
mdp_1200,hold_slack_ns,0.009175
mdp_1200,max_delays_ns,0.833
mdp_1200,period_ns,0.8333
mdp_1200,power_mw,105.403
mdp_1200,setup_slack_ns,0.04418
mdp_1200,synth_cells,64732
mdp_1200,timed_endpoints,62216
mdp_1200,wire_length_um,685024
mdp_1200_clear,bench_bundles_per_cycle,1
mdp_1200_clear,bench_predict_latency_cycles,5
mdp_1200_clear,bench_rollback_latency_cycles,5
mdp_1200_clear,cell_area_um2,9246.14
mdp_1200_clear,core_area_um2,31390.2
mdp_1200_clear,die_area_um2,32206.6
mdp_1200_clear,excepted_endpoints,554
mdp_1200_clear,exceptions,16
mdp_1200_clear,hold_slack_ns,0.008862
mdp_1200_clear,max_delays_ns,0.833
mdp_1200_clear,period_ns,0.8333
mdp_1200_clear,power_mw,105.093
mdp_1200_clear,setup_slack_ns,0.01742
mdp_1200_clear,synth_cells,61799
mdp_1200_clear,timed_endpoints,58185
mdp_1200_clear,wire_length_um,730608
mdp_clear,bench_bundles_per_cycle,1
mdp_clear,bench_predict_latency_cycles,5
mdp_clear,bench_rollback_latency_cycles,5
mdp_clear,cell_area_um2,9106.11
mdp_clear,core_area_um2,31390.2
mdp_clear,die_area_um2,32206.6
mdp_clear,excepted_endpoints,556
mdp_clear,exceptions,16
mdp_clear,hold_slack_ns,0.010233
mdp_clear,max_delays_ns,0.937
mdp_clear,period_ns,0.9372
mdp_clear,power_mw,92.4674
mdp_clear,setup_slack_ns,0.066092
mdp_clear,synth_cells,62695
mdp_clear,timed_endpoints,58186
mdp_clear,wire_length_um,679841
mdp_eco,bench_bundles_per_cycle,1
mdp_eco,bench_predict_latency_cycles,5
mdp_eco,bench_rollback_latency_cycles,5
mdp_eco,cell_area_um2,9097.82
mdp_eco,core_area_um2,31390.2
mdp_eco,die_area_um2,32206.6
mdp_eco,excepted_endpoints,554
mdp_eco,exceptions,16
mdp_eco,hold_slack_ns,0.010233
mdp_eco,max_delays_ns,0.937
mdp_eco,period_ns,0.9372
mdp_eco,power_mw,92.4651
mdp_eco,setup_slack_ns,0.066088
mdp_eco,synth_cells,62566
mdp_eco,timed_endpoints,58185
mdp_eco,wire_length_um,679025
