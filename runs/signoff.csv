name,figure,value
elbaite_dvm,bench_objects_per_line,136
elbaite_dvm,bench_objects_per_line_densest,63
elbaite_dvm,bench_power_from_ns,53376
elbaite_dvm,bench_power_to_ns,69373
elbaite_dvm,cell_area_um2,1.79572e+06
elbaite_dvm,core_area_um2,4.87947e+06
elbaite_dvm,die_area_um2,4.9785e+06
elbaite_dvm,excepted_endpoints,3066
elbaite_dvm,exceptions,12
elbaite_dvm,hold_slack_ns,0.089263
elbaite_dvm,max_delays_ns,7.352
elbaite_dvm,period_ns,7.352
elbaite_dvm,power_mw,42.4095
elbaite_dvm,setup_slack_ns,1.03042
elbaite_dvm,synth_cells,59651
elbaite_dvm,timed_endpoints,125554
elbaite_dvm,wire_length_um,6.18772e+06
elbaite_dvm_eco,bench_objects_per_line,136
elbaite_dvm_eco,bench_objects_per_line_densest,63
elbaite_dvm_eco,bench_power_from_ns,53376
elbaite_dvm_eco,bench_power_to_ns,69373
elbaite_dvm_eco,cell_area_um2,1.86554e+06
elbaite_dvm_eco,core_area_um2,4.87947e+06
elbaite_dvm_eco,die_area_um2,4.9785e+06
elbaite_dvm_eco,excepted_endpoints,1692
elbaite_dvm_eco,exceptions,12
elbaite_dvm_eco,hold_slack_ns,0.089207
elbaite_dvm_eco,max_delays_ns,7.352
elbaite_dvm_eco,period_ns,7.352
elbaite_dvm_eco,power_mw,41.6475
elbaite_dvm_eco,setup_slack_ns,0.954977
elbaite_dvm_eco,synth_cells,66805
elbaite_dvm_eco,timed_endpoints,129538
elbaite_dvm_eco,wire_length_um,6.48016e+06
