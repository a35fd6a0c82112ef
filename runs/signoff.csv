name,figure,value
msa_station,bench_cycles_per_crossing,3
msa_station,bench_latency_cycles,15
msa_station,cell_area_um2,352812
msa_station,core_area_um2,1.25672e+06
msa_station,die_area_um2,1.309e+06
msa_station,excepted_endpoints,6
msa_station,exceptions,6
msa_station,hold_slack_ns,-0.019703
msa_station,max_delays_ns,7.5188
msa_station,period_ns,7.5188
msa_station,power_mw,15.5893
msa_station,setup_slack_ns,0.002474
msa_station,synth_cells,16399
msa_station,timed_endpoints,12095
msa_station,wire_length_um,1.33346e+06
