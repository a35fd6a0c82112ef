name,figure,value
msa_station,bench_cycles_per_crossing,3
msa_station,bench_latency_cycles,15
msa_station,cell_area_um2,346866
msa_station,core_area_um2,1.29007e+06
msa_station,die_area_um2,1.34305e+06
msa_station,excepted_endpoints,6
msa_station,exceptions,7
msa_station,hold_slack_ns,0.027783
msa_station,max_delays_ns,7.5188
msa_station,period_ns,7.5188
msa_station,power_mw,12.9004
msa_station,setup_slack_ns,0.197714
msa_station,synth_cells,16274
msa_station,timed_endpoints,11749
msa_station,wire_length_um,1.34762e+06
navsari_msa,bench_cycles_per_crossing,3
navsari_msa,bench_latency_cycles,15
navsari_msa,cell_area_um2,302825
navsari_msa,core_area_um2,8.44739e+06
navsari_msa,die_area_um2,8.51706e+06
navsari_msa,excepted_endpoints,416
navsari_msa,exceptions,18
navsari_msa,hold_slack_ns,0.038222
navsari_msa,max_delays_ns,67.5188
navsari_msa,period_ns,7.5188
navsari_msa,power_mw,66.2004
navsari_msa,setup_slack_ns,0.234667
navsari_msa,synth_cells,10851
navsari_msa,timed_endpoints,11347
navsari_msa,wire_length_um,2.48469e+06
