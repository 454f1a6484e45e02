name,figure,value
driftwood_sic,bench_adapt_cycles,141
driftwood_sic,bench_latency_cycles,1777
driftwood_sic,bench_out_interval_cycles,12
driftwood_sic,cell_area_um2,14215.8
driftwood_sic,core_area_um2,26753.8
driftwood_sic,die_area_um2,26753.8
driftwood_sic,excepted_endpoints,244
driftwood_sic,exceptions,11
driftwood_sic,hold_slack_ns,0.005756
driftwood_sic,max_delays_ns,0.678
driftwood_sic,period_ns,0.678
driftwood_sic,power_mw,48.8021
driftwood_sic,setup_slack_ns,0.013165
driftwood_sic,synth_cells,87599
driftwood_sic,timed_endpoints,61232
driftwood_sic,wire_length_um,544555
driftwood_sic4,bench_adapt_cycles,141
driftwood_sic4,bench_latency_cycles,1777
driftwood_sic4,bench_out_interval_cycles,12
driftwood_sic4,cell_area_um2,16143.5
driftwood_sic4,core_area_um2,30318.7
driftwood_sic4,die_area_um2,30318.7
driftwood_sic4,excepted_endpoints,244
driftwood_sic4,exceptions,11
driftwood_sic4,hold_slack_ns,0.00562
driftwood_sic4,max_delays_ns,0.678
driftwood_sic4,period_ns,0.678
driftwood_sic4,power_mw,52.4875
driftwood_sic4,setup_slack_ns,0.012822
driftwood_sic4,synth_cells,98360
driftwood_sic4,timed_endpoints,70648
driftwood_sic4,wire_length_um,650258
driftwood_sic4_22,bench_adapt_cycles,141
driftwood_sic4_22,bench_latency_cycles,1777
driftwood_sic4_22,bench_out_interval_cycles,12
driftwood_sic4_22,cell_area_um2,16484.9
driftwood_sic4_22,core_area_um2,30318.7
driftwood_sic4_22,die_area_um2,30318.7
driftwood_sic4_22,excepted_endpoints,244
driftwood_sic4_22,exceptions,11
driftwood_sic4_22,hold_slack_ns,0.005652
driftwood_sic4_22,max_delays_ns,0.678
driftwood_sic4_22,period_ns,0.678
driftwood_sic4_22,power_mw,109.988
driftwood_sic4_22,setup_slack_ns,0.011467
driftwood_sic4_22,synth_cells,101348
driftwood_sic4_22,timed_endpoints,70680
driftwood_sic4_22,wire_length_um,648060
driftwood_sic4_eco,bench_adapt_cycles,141
driftwood_sic4_eco,bench_latency_cycles,1777
driftwood_sic4_eco,bench_out_interval_cycles,12
driftwood_sic4_eco,cell_area_um2,16143.5
driftwood_sic4_eco,core_area_um2,30318.7
driftwood_sic4_eco,die_area_um2,30318.7
driftwood_sic4_eco,excepted_endpoints,244
driftwood_sic4_eco,exceptions,11
driftwood_sic4_eco,hold_slack_ns,0.00562
driftwood_sic4_eco,max_delays_ns,0.678
driftwood_sic4_eco,period_ns,0.678
driftwood_sic4_eco,power_mw,52.4875
driftwood_sic4_eco,setup_slack_ns,0.012822
driftwood_sic4_eco,synth_cells,98786
driftwood_sic4_eco,timed_endpoints,70648
driftwood_sic4_eco,wire_length_um,650348
driftwood_sic_eco,bench_adapt_cycles,141
driftwood_sic_eco,bench_latency_cycles,1777
driftwood_sic_eco,bench_out_interval_cycles,12
driftwood_sic_eco,cell_area_um2,14215.9
driftwood_sic_eco,core_area_um2,26753.8
driftwood_sic_eco,die_area_um2,26753.8
driftwood_sic_eco,excepted_endpoints,244
driftwood_sic_eco,exceptions,11
driftwood_sic_eco,hold_slack_ns,0.005756
driftwood_sic_eco,max_delays_ns,0.678
driftwood_sic_eco,period_ns,0.678
driftwood_sic_eco,power_mw,48.803
driftwood_sic_eco,setup_slack_ns,0.013141
driftwood_sic_eco,synth_cells,89301
driftwood_sic_eco,timed_endpoints,61232
driftwood_sic_eco,wire_length_um,544720
