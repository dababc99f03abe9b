name,figure,value
elbaite_dvm,bench_objects_per_line,136
elbaite_dvm,bench_objects_per_line_densest,63
elbaite_dvm,bench_power_from_ns,53376
elbaite_dvm,bench_power_to_ns,69373
elbaite_dvm,cell_area_um2,1.76498e+06
elbaite_dvm,core_area_um2,4.87947e+06
elbaite_dvm,die_area_um2,4.9785e+06
elbaite_dvm,excepted_endpoints,1696
elbaite_dvm,exceptions,12
elbaite_dvm,hold_slack_ns,0.099293
elbaite_dvm,max_delays_ns,7.352
elbaite_dvm,period_ns,7.352
elbaite_dvm,power_mw,40.6098
elbaite_dvm,setup_slack_ns,0.760542
elbaite_dvm,synth_cells,62956
elbaite_dvm,timed_endpoints,123454
elbaite_dvm,wire_length_um,6.11197e+06
