name,figure,value
pcc,bench_latency_cycles,9
pcc,bench_sample_cycles,16
pcc,bench_taps_per_branch,24
pcc,cell_area_um2,599052
pcc,core_area_um2,3.45957e+06
pcc,die_area_um2,3.45957e+06
pcc,excepted_endpoints,2882
pcc,exceptions,10
pcc,hold_slack_ns,0.05914
pcc,max_delays_ns,22.5
pcc,period_ns,12.5
pcc,power_mw,112.597
pcc,setup_slack_ns,0.007581
pcc,synth_cells,44068
pcc,timed_endpoints,29860
pcc,wire_length_um,3.426e+06
