name,figure,value
delaware_tsc,bench_msps,533
delaware_tsc,cell_area_um2,914439
delaware_tsc,core_area_um2,2.94029e+06
delaware_tsc,die_area_um2,3.07441e+06
delaware_tsc,excepted_endpoints,5394
delaware_tsc,exceptions,9
delaware_tsc,hold_slack_ns,0.092704
delaware_tsc,max_delays_ns,27.5
delaware_tsc,period_ns,7.5
delaware_tsc,power_mw,59.5227
delaware_tsc,setup_slack_ns,0.642906
delaware_tsc,synth_cells,49126
delaware_tsc,timed_endpoints,30952
delaware_tsc,wire_length_um,3.44127e+06
