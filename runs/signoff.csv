name,figure,value
elbaite_dvm,bench_objects_per_line,136
elbaite_dvm,bench_objects_per_line_densest,47
elbaite_dvm,cell_area_um2,1.77857e+06
elbaite_dvm,core_area_um2,4.87947e+06
elbaite_dvm,die_area_um2,4.9785e+06
elbaite_dvm,excepted_endpoints,1692
elbaite_dvm,exceptions,12
elbaite_dvm,hold_slack_ns,0.018378
elbaite_dvm,max_delays_ns,7.352
elbaite_dvm,period_ns,7.352
elbaite_dvm,power_mw,32.9537
elbaite_dvm,setup_slack_ns,0.439774
elbaite_dvm,synth_cells,63027
elbaite_dvm,timed_endpoints,121360
elbaite_dvm,wire_length_um,6.37488e+06
