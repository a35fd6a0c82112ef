name,figure,value
msa_station,bench_cycles_per_crossing,3
msa_station,bench_latency_cycles,15
msa_station,cell_area_um2,353483
msa_station,core_area_um2,1.25672e+06
msa_station,die_area_um2,1.309e+06
msa_station,excepted_endpoints,6
msa_station,exceptions,6
msa_station,hold_slack_ns,-0.015929
msa_station,max_delays_ns,7.5188
msa_station,period_ns,7.5188
msa_station,power_mw,15.6606
msa_station,setup_slack_ns,-0.073041
msa_station,synth_cells,16399
msa_station,timed_endpoints,12095
msa_station,wire_length_um,1.33646e+06
navsari_msa,bench_cycles_per_crossing,3
navsari_msa,bench_latency_cycles,15
navsari_msa,cell_area_um2,267580
navsari_msa,core_area_um2,8.22738e+06
navsari_msa,die_area_um2,8.2944e+06
navsari_msa,excepted_endpoints,443
navsari_msa,exceptions,17
navsari_msa,hold_slack_ns,-0.065189
navsari_msa,max_delays_ns,67.5188
navsari_msa,period_ns,7.5188
navsari_msa,power_mw,80.3137
navsari_msa,setup_slack_ns,0.085481
navsari_msa,synth_cells,9416
navsari_msa,timed_endpoints,11328
navsari_msa,wire_length_um,2.22559e+06
