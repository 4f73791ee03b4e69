name,figure,value
delaware_tsc,bench_msps,533
delaware_tsc,cell_area_um2,918204
delaware_tsc,core_area_um2,2.94029e+06
delaware_tsc,die_area_um2,3.07441e+06
delaware_tsc,excepted_endpoints,5698
delaware_tsc,exceptions,9
delaware_tsc,hold_slack_ns,0.055758
delaware_tsc,max_delays_ns,27.5
delaware_tsc,period_ns,7.5
delaware_tsc,power_mw,59.221
delaware_tsc,setup_slack_ns,0.767503
delaware_tsc,synth_cells,49286
delaware_tsc,timed_endpoints,31608
delaware_tsc,wire_length_um,3.47255e+06
