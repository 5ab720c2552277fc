name,figure,value
sdd_engine,bench_codewords_per_kcycle,1312.5
sdd_engine,bench_latency_cycles,88
sdd_engine,cell_area_um2,16815.7
sdd_engine,core_area_um2,47508.2
sdd_engine,die_area_um2,48358.3
sdd_engine,excepted_endpoints,0
sdd_engine,exceptions,1
sdd_engine,hold_slack_ns,-0.04518
sdd_engine,period_ns,0.74
sdd_engine,power_mw,201.758
sdd_engine,setup_slack_ns,0.020714
sdd_engine,synth_cells,85594
sdd_engine,timed_endpoints,116721
sdd_engine,wire_length_um,840208
sdd_engine_eco,bench_codewords_per_kcycle,1312.5
sdd_engine_eco,bench_latency_cycles,88
sdd_engine_eco,cell_area_um2,16816
sdd_engine_eco,core_area_um2,47508.2
sdd_engine_eco,die_area_um2,48358.3
sdd_engine_eco,excepted_endpoints,0
sdd_engine_eco,exceptions,1
sdd_engine_eco,hold_slack_ns,0.008355
sdd_engine_eco,period_ns,0.74
sdd_engine_eco,power_mw,201.758
sdd_engine_eco,setup_slack_ns,0.020714
sdd_engine_eco,synth_cells,85594
sdd_engine_eco,timed_endpoints,116721
sdd_engine_eco,wire_length_um,840215
sdd_engine_stepping,bench_codewords_per_kcycle,1312.5
sdd_engine_stepping,bench_latency_cycles,88
sdd_engine_stepping,cell_area_um2,16522.2
sdd_engine_stepping,core_area_um2,44267.1
sdd_engine_stepping,die_area_um2,45105.9
sdd_engine_stepping,excepted_endpoints,0
sdd_engine_stepping,exceptions,1
sdd_engine_stepping,hold_slack_ns,-0.04801
sdd_engine_stepping,period_ns,0.74
sdd_engine_stepping,power_mw,200.374
sdd_engine_stepping,setup_slack_ns,0.011073
sdd_engine_stepping,synth_cells,85594
sdd_engine_stepping,timed_endpoints,116721
sdd_engine_stepping,wire_length_um,855413
sdd_engine_stepping_eco,bench_codewords_per_kcycle,1312.5
sdd_engine_stepping_eco,bench_latency_cycles,88
sdd_engine_stepping_eco,cell_area_um2,16522.6
sdd_engine_stepping_eco,core_area_um2,44267.1
sdd_engine_stepping_eco,die_area_um2,45105.9
sdd_engine_stepping_eco,excepted_endpoints,0
sdd_engine_stepping_eco,exceptions,1
sdd_engine_stepping_eco,hold_slack_ns,0.008161
sdd_engine_stepping_eco,period_ns,0.74
sdd_engine_stepping_eco,power_mw,200.374
sdd_engine_stepping_eco,setup_slack_ns,0.011073
sdd_engine_stepping_eco,synth_cells,85594
sdd_engine_stepping_eco,timed_endpoints,116721
sdd_engine_stepping_eco,wire_length_um,855438
sdd_top,bench_codewords_per_kcycle,1312.5
sdd_top,bench_latency_cycles,88
sdd_top,cell_area_um2,9299.58
sdd_top,core_area_um2,275478
sdd_top,die_area_um2,275478
sdd_top,excepted_endpoints,676
sdd_top,exceptions,21
sdd_top,hold_slack_ns,0.010238
sdd_top,max_delays_ns,16.74
sdd_top,period_ns,0.74
sdd_top,power_mw,938.838
sdd_top,setup_slack_ns,0.013301
sdd_top,synth_cells,39468
sdd_top,timed_endpoints,57502
sdd_top,wire_length_um,1.42959e+06
sdd_top_eco,bench_codewords_per_kcycle,1312.5
sdd_top_eco,bench_latency_cycles,88
sdd_top_eco,cell_area_um2,9376.98
sdd_top_eco,core_area_um2,275478
sdd_top_eco,die_area_um2,275478
sdd_top_eco,excepted_endpoints,27128
sdd_top_eco,exceptions,20
sdd_top_eco,hold_slack_ns,0.010238
sdd_top_eco,max_delays_ns,16.74
sdd_top_eco,period_ns,0.74
sdd_top_eco,power_mw,939.285
sdd_top_eco,setup_slack_ns,0.013554
sdd_top_eco,synth_cells,39437
sdd_top_eco,timed_endpoints,69919
sdd_top_eco,wire_length_um,1.45269e+06
sdd_top_stepping,bench_codewords_per_kcycle,1312.5
sdd_top_stepping,bench_latency_cycles,88
sdd_top_stepping,cell_area_um2,9457.07
sdd_top_stepping,core_area_um2,260416
sdd_top_stepping,die_area_um2,260416
sdd_top_stepping,excepted_endpoints,676
sdd_top_stepping,exceptions,21
sdd_top_stepping,hold_slack_ns,0.009696
sdd_top_stepping,max_delays_ns,16.74
sdd_top_stepping,period_ns,0.74
sdd_top_stepping,power_mw,932.807
sdd_top_stepping,setup_slack_ns,0.021099
sdd_top_stepping,synth_cells,39468
sdd_top_stepping,timed_endpoints,57502
sdd_top_stepping,wire_length_um,1.40613e+06
sdd_top_stepping_eco,bench_codewords_per_kcycle,1312.5
sdd_top_stepping_eco,bench_latency_cycles,88
sdd_top_stepping_eco,cell_area_um2,9495.95
sdd_top_stepping_eco,core_area_um2,260416
sdd_top_stepping_eco,die_area_um2,260416
sdd_top_stepping_eco,excepted_endpoints,27128
sdd_top_stepping_eco,exceptions,20
sdd_top_stepping_eco,hold_slack_ns,0.009696
sdd_top_stepping_eco,max_delays_ns,16.74
sdd_top_stepping_eco,period_ns,0.74
sdd_top_stepping_eco,power_mw,933.134
sdd_top_stepping_eco,setup_slack_ns,0.01762
sdd_top_stepping_eco,synth_cells,39437
sdd_top_stepping_eco,timed_endpoints,69919
sdd_top_stepping_eco,wire_length_um,1.42824e+06
