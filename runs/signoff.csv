name,figure,value
iguana_sre,bench_intake_cycles,1343
iguana_sre,bench_intake_images,1312
iguana_sre,bench_lanes,16
iguana_sre,bench_restore_latency_cycles,9
iguana_sre,bench_save_cycles,4649
iguana_sre,bench_save_east_words,4648
iguana_sre,bench_save_latency_cycles,10
iguana_sre,cell_area_um2,17262.4
iguana_sre,compactor_intake,0.976917
iguana_sre,core_area_um2,42442.7
iguana_sre,die_area_um2,44256.7
iguana_sre,east_utilisation,0.999785
iguana_sre,excepted_endpoints,568
iguana_sre,exceptions,18
iguana_sre,hold_slack_ns,0.001194
iguana_sre,max_delays_ns,1.176
iguana_sre,period_ns,1.176
iguana_sre,power_mw,71.6259
iguana_sre,setup_slack_ns,0.021416
iguana_sre,synth_cells,115548
iguana_sre,timed_endpoints,85410
iguana_sre,wire_length_um,1.088e+06
