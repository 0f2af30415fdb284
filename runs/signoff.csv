name,figure,value
sardoal_cdp,bench_coinc_rate,1
sardoal_cdp,bench_cycles,18631
sardoal_cdp,bench_dropped,0
sardoal_cdp,bench_single_rate,1
sardoal_cdp,bench_trigger_latency,6
sardoal_cdp,cell_area_um2,1.03844e+06
sardoal_cdp,core_area_um2,4.52438e+06
sardoal_cdp,die_area_um2,4.6225e+06
sardoal_cdp,excepted_endpoints,19374
sardoal_cdp,exceptions,14
sardoal_cdp,hold_slack_ns,0.069375
sardoal_cdp,max_delays_ns,7.35
sardoal_cdp,period_ns,7.35
sardoal_cdp,power_mw,56.8797
sardoal_cdp,setup_slack_ns,0.73892
sardoal_cdp,synth_cells,45761
sardoal_cdp,timed_endpoints,68731
sardoal_cdp,wire_length_um,3.9785e+06
