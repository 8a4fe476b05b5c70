name,figure,value
recife_sme,bench_gate_cycles,256
recife_sme,bench_idle_end_ns,60447
recife_sme,bench_idle_start_ns,40446
recife_sme,bench_latency_cycles,488
recife_sme,bench_load_end_ns,35858
recife_sme,bench_load_start_ns,6684
recife_sme,cell_area_um2,835428
recife_sme,core_area_um2,2.14003e+06
recife_sme,die_area_um2,2.20471e+06
recife_sme,excepted_endpoints,12704
recife_sme,exceptions,17
recife_sme,hold_slack_ns,0.023372
recife_sme,max_delays_ns,49.707
recife_sme,period_ns,7.407
recife_sme,power_mw,50.4628
recife_sme,setup_slack_ns,0.880289
recife_sme,synth_cells,102434
recife_sme,timed_endpoints,27563
recife_sme,wire_length_um,2.22433e+06
recife_sme_150,bench_gate_cycles,256
recife_sme_150,bench_idle_end_ns,60447
recife_sme_150,bench_idle_start_ns,40446
recife_sme_150,bench_latency_cycles,488
recife_sme_150,bench_load_end_ns,35858
recife_sme_150,bench_load_start_ns,6684
recife_sme_150,cell_area_um2,835428
recife_sme_150,core_area_um2,2.14003e+06
recife_sme_150,die_area_um2,2.20471e+06
recife_sme_150,excepted_endpoints,12704
recife_sme_150,exceptions,17
recife_sme_150,hold_slack_ns,0.023372
recife_sme_150,max_delays_ns,48.967
recife_sme_150,period_ns,6.667
recife_sme_150,power_mw,56.034
recife_sme_150,setup_slack_ns,0.140289
recife_sme_150,synth_cells,102434
recife_sme_150,timed_endpoints,27563
recife_sme_150,wire_length_um,2.22433e+06
