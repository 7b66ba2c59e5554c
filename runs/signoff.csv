name,figure,value
feijoa_cle,bench_command_rate,0.002
feijoa_cle,bench_cycles,30184
feijoa_cle,bench_latency_cycles,13
feijoa_cle,bench_lookup_rate,1.875
feijoa_cle,bench_measure_end_ns,29931
feijoa_cle,bench_measure_start_ns,9931
feijoa_cle,cell_area_um2,10325.1
feijoa_cle,core_area_um2,35831.8
feijoa_cle,die_area_um2,37492.8
feijoa_cle,excepted_endpoints,162
feijoa_cle,exceptions,14
feijoa_cle,hold_slack_ns,0.013256
feijoa_cle,max_delays_ns,1
feijoa_cle,period_ns,1
feijoa_cle,power_mw,90.8518
feijoa_cle,setup_slack_ns,0.013637
feijoa_cle,synth_cells,51478
feijoa_cle,timed_endpoints,76379
feijoa_cle,wire_length_um,491978
