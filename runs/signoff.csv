name,figure,value
recife_sme,bench_gate_cycles,256
recife_sme,bench_idle_end_ns,67134
recife_sme,bench_idle_start_ns,44913
recife_sme,bench_latency_cycles,488
recife_sme,bench_load_end_ns,39816
recife_sme,bench_load_start_ns,7403
recife_sme,cell_area_um2,813107
recife_sme,core_area_um2,2.14003e+06
recife_sme,die_area_um2,2.20471e+06
recife_sme,excepted_endpoints,12744
recife_sme,exceptions,17
recife_sme,hold_slack_ns,0.039429
recife_sme,max_delays_ns,49.707
recife_sme,period_ns,7.407
recife_sme,power_mw,50.0529
recife_sme,setup_slack_ns,0.145288
recife_sme,synth_cells,102243
recife_sme,timed_endpoints,27619
recife_sme,wire_length_um,2.17992e+06
recife_sme_eco,bench_gate_cycles,256
recife_sme_eco,bench_idle_end_ns,67134
recife_sme_eco,bench_idle_start_ns,44913
recife_sme_eco,bench_latency_cycles,488
recife_sme_eco,bench_load_end_ns,39816
recife_sme_eco,bench_load_start_ns,7403
recife_sme_eco,cell_area_um2,812545
recife_sme_eco,core_area_um2,2.14003e+06
recife_sme_eco,die_area_um2,2.20471e+06
recife_sme_eco,excepted_endpoints,12704
recife_sme_eco,exceptions,17
recife_sme_eco,hold_slack_ns,0.039979
recife_sme_eco,max_delays_ns,49.707
recife_sme_eco,period_ns,7.407
recife_sme_eco,power_mw,50.0144
recife_sme_eco,setup_slack_ns,0.145393
recife_sme_eco,synth_cells,102525
recife_sme_eco,timed_endpoints,27563
recife_sme_eco,wire_length_um,2.17823e+06
