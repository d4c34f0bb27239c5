name,figure,value
pcc,bench_latency_cycles,9
pcc,bench_sample_cycles,16
pcc,bench_taps_per_branch,24
pcc,cell_area_um2,599141
pcc,core_area_um2,3.45957e+06
pcc,die_area_um2,3.45957e+06
pcc,excepted_endpoints,2882
pcc,exceptions,10
pcc,hold_slack_ns,0.058984
pcc,max_delays_ns,22.5
pcc,period_ns,12.5
pcc,power_mw,112.595
pcc,setup_slack_ns,0.060767
pcc,synth_cells,44068
pcc,timed_endpoints,29860
pcc,wire_length_um,3.42414e+06
