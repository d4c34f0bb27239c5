name,figure,value
pcc,bench_latency_cycles,9
pcc,bench_sample_cycles,16
pcc,bench_taps_per_branch,32
pcc,cell_area_um2,620007
pcc,core_area_um2,3.47824e+06
pcc,die_area_um2,3.47824e+06
pcc,excepted_endpoints,2888
pcc,exceptions,10
pcc,hold_slack_ns,-0.125759
pcc,max_delays_ns,22.5
pcc,period_ns,12.5
pcc,power_mw,124.003
pcc,setup_slack_ns,-1.93606
pcc,synth_cells,45107
pcc,timed_endpoints,31026
pcc,wire_length_um,3.44261e+06
