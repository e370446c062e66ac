name,figure,value
manaus_ec,bench_latency_cycles,7
manaus_ec,bench_residual_cycles,48233
manaus_ec,bench_residual_samples,96466
manaus_ec,bench_switch_cycles,6
manaus_ec,bench_workload_cycles,48240
manaus_ec,cell_area_um2,9321.84
manaus_ec,core_area_um2,25930.5
manaus_ec,die_area_um2,27378.7
manaus_ec,excepted_endpoints,544
manaus_ec,exceptions,23
manaus_ec,hold_slack_ns,0.005188
manaus_ec,max_delays_ns,9.47656
manaus_ec,period_ns,0.976562
manaus_ec,power_mw,54.9534
manaus_ec,setup_slack_ns,0.097219
manaus_ec,synth_cells,72222
manaus_ec,throughput_samples_per_clock,2
manaus_ec,timed_endpoints,24819
manaus_ec,wire_length_um,422010
manaus_ec_eco1,bench_latency_cycles,7
manaus_ec_eco1,bench_residual_cycles,48233
manaus_ec_eco1,bench_residual_samples,96466
manaus_ec_eco1,bench_switch_cycles,6
manaus_ec_eco1,bench_workload_cycles,48240
manaus_ec_eco1,cell_area_um2,9364.76
manaus_ec_eco1,core_area_um2,25930.5
manaus_ec_eco1,die_area_um2,27378.7
manaus_ec_eco1,excepted_endpoints,308
manaus_ec_eco1,exceptions,21
manaus_ec_eco1,hold_slack_ns,0.005225
manaus_ec_eco1,max_delays_ns,3.47656
manaus_ec_eco1,period_ns,0.976562
manaus_ec_eco1,power_mw,62.368
manaus_ec_eco1,setup_slack_ns,0.020437
manaus_ec_eco1,synth_cells,69684
manaus_ec_eco1,throughput_samples_per_clock,2
manaus_ec_eco1,timed_endpoints,25813
manaus_ec_eco1,wire_length_um,424227
manaus_ec_fast,bench_latency_cycles,7
manaus_ec_fast,bench_residual_cycles,48233
manaus_ec_fast,bench_residual_samples,96466
manaus_ec_fast,bench_switch_cycles,6
manaus_ec_fast,bench_workload_cycles,48240
manaus_ec_fast,cell_area_um2,9321.84
manaus_ec_fast,core_area_um2,25930.5
manaus_ec_fast,die_area_um2,27378.7
manaus_ec_fast,excepted_endpoints,544
manaus_ec_fast,exceptions,23
manaus_ec_fast,hold_slack_ns,0.005188
manaus_ec_fast,max_delays_ns,10.3643
manaus_ec_fast,period_ns,0.887784
manaus_ec_fast,power_mw,60.3552
manaus_ec_fast,setup_slack_ns,0.00844
manaus_ec_fast,synth_cells,72222
manaus_ec_fast,throughput_samples_per_clock,2
manaus_ec_fast,timed_endpoints,24819
manaus_ec_fast,wire_length_um,422010
