name,figure,value
sardoal_cdp,bench_coinc_rate,1
sardoal_cdp,bench_cycles,18631
sardoal_cdp,bench_dropped,0
sardoal_cdp,bench_single_rate,1
sardoal_cdp,bench_trigger_latency,6
sardoal_cdp,cell_area_um2,1.08266e+06
sardoal_cdp,core_area_um2,4.36475e+06
sardoal_cdp,die_area_um2,4.46054e+06
sardoal_cdp,excepted_endpoints,19222
sardoal_cdp,exceptions,14
sardoal_cdp,hold_slack_ns,0.081584
sardoal_cdp,max_delays_ns,7.35
sardoal_cdp,period_ns,7.35
sardoal_cdp,power_mw,56.8182
sardoal_cdp,setup_slack_ns,0.937454
sardoal_cdp,synth_cells,47676
sardoal_cdp,timed_endpoints,70948
sardoal_cdp,wire_length_um,4.17438e+06
sardoal_cdp16,bench_coinc_rate,1
sardoal_cdp16,bench_cycles,19197
sardoal_cdp16,bench_dropped,0
sardoal_cdp16,bench_single_rate,1
sardoal_cdp16,bench_trigger_latency,6
sardoal_cdp16,cell_area_um2,1.55667e+06
sardoal_cdp16,core_area_um2,5.88261e+06
sardoal_cdp16,die_area_um2,5.9927e+06
sardoal_cdp16,excepted_endpoints,27014
sardoal_cdp16,exceptions,14
sardoal_cdp16,hold_slack_ns,0.066251
sardoal_cdp16,max_delays_ns,7.35
sardoal_cdp16,period_ns,7.35
sardoal_cdp16,power_mw,75.4929
sardoal_cdp16,setup_slack_ns,0.580711
sardoal_cdp16,synth_cells,69007
sardoal_cdp16,timed_endpoints,99778
sardoal_cdp16,wire_length_um,6.19736e+06
sardoal_cdp_eco,bench_coinc_rate,1
sardoal_cdp_eco,bench_cycles,18631
sardoal_cdp_eco,bench_dropped,0
sardoal_cdp_eco,bench_single_rate,1
sardoal_cdp_eco,bench_trigger_latency,6
sardoal_cdp_eco,cell_area_um2,1.08279e+06
sardoal_cdp_eco,core_area_um2,4.36475e+06
sardoal_cdp_eco,die_area_um2,4.46054e+06
sardoal_cdp_eco,excepted_endpoints,19222
sardoal_cdp_eco,exceptions,14
sardoal_cdp_eco,hold_slack_ns,0.068002
sardoal_cdp_eco,max_delays_ns,7.35
sardoal_cdp_eco,period_ns,7.35
sardoal_cdp_eco,power_mw,56.8197
sardoal_cdp_eco,setup_slack_ns,0.93746
sardoal_cdp_eco,synth_cells,47676
sardoal_cdp_eco,timed_endpoints,70948
sardoal_cdp_eco,wire_length_um,4.17456e+06
