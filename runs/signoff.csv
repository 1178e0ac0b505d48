name,figure,value
jsf,bench_cycles_per_line,960
jsf,bench_latency_cycles,30
jsf,cell_area_um2,1.02536e+06
jsf,core_area_um2,3.38864e+06
jsf,die_area_um2,3.47124e+06
jsf,excepted_endpoints,1756
jsf,exceptions,16
jsf,hold_slack_ns,0.080231
jsf,max_delays_ns,8.333
jsf,period_ns,8.333
jsf,power_mw,85.1195
jsf,setup_slack_ns,0.803569
jsf,synth_cells,37056
jsf,timed_endpoints,39333
jsf,wire_length_um,3.44472e+06
jsf_eco_count,bench_cycles_per_line,960
jsf_eco_count,bench_latency_cycles,30
jsf_eco_count,cell_area_um2,1.02703e+06
jsf_eco_count,core_area_um2,3.38864e+06
jsf_eco_count,die_area_um2,3.47124e+06
jsf_eco_count,excepted_endpoints,1756
jsf_eco_count,exceptions,16
jsf_eco_count,hold_slack_ns,0.026851
jsf_eco_count,max_delays_ns,8.333
jsf_eco_count,period_ns,8.333
jsf_eco_count,power_mw,94.7233
jsf_eco_count,setup_slack_ns,0.240613
jsf_eco_count,synth_cells,37318
jsf_eco_count,timed_endpoints,39333
jsf_eco_count,wire_length_um,3.89956e+06
