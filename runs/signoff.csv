name,figure,value
pcc,bench_latency_cycles,9
pcc,bench_sample_cycles,16
pcc,bench_taps_per_branch,24
pcc,cell_area_um2,595311
pcc,core_area_um2,3.45957e+06
pcc,die_area_um2,3.45957e+06
pcc,excepted_endpoints,2864
pcc,exceptions,10
pcc,hold_slack_ns,0.032149
pcc,max_delays_ns,22.5
pcc,period_ns,12.5
pcc,power_mw,112.41
pcc,setup_slack_ns,-0.859041
pcc,synth_cells,44068
pcc,timed_endpoints,29851
pcc,wire_length_um,3.40541e+06
