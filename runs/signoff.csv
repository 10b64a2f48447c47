name,figure,value
firetail_trg,bench_cycles,4086
firetail_trg,bench_cycles_per_candidate,8
firetail_trg,bench_records,228
firetail_trg,bench_samples_per_cycle,32
firetail_trg,cell_area_um2,1.00468e+06
firetail_trg,core_area_um2,2.73997e+06
firetail_trg,die_area_um2,2.81756e+06
firetail_trg,excepted_endpoints,14534
firetail_trg,exceptions,20
firetail_trg,hold_slack_ns,0.046278
firetail_trg,max_delays_ns,7.518
firetail_trg,period_ns,7.518
firetail_trg,power_mw,92.6606
firetail_trg,setup_slack_ns,0.277031
firetail_trg,synth_cells,59245
firetail_trg,timed_endpoints,41690
firetail_trg,wire_length_um,3.0242e+06
