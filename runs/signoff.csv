name,figure,value
delaware_tsc,bench_msps,533
delaware_tsc,cell_area_um2,932213
delaware_tsc,core_area_um2,2.94029e+06
delaware_tsc,die_area_um2,3.07441e+06
delaware_tsc,excepted_endpoints,5258
delaware_tsc,exceptions,9
delaware_tsc,hold_slack_ns,0.086836
delaware_tsc,max_delays_ns,27.5
delaware_tsc,period_ns,7.5
delaware_tsc,power_mw,59.585
delaware_tsc,setup_slack_ns,0.525594
delaware_tsc,synth_cells,50213
delaware_tsc,timed_endpoints,28466
delaware_tsc,wire_length_um,3.56311e+06
delaware_tsc_150,bench_msps,600
delaware_tsc_150,cell_area_um2,937894
delaware_tsc_150,core_area_um2,2.94029e+06
delaware_tsc_150,die_area_um2,3.07441e+06
delaware_tsc_150,excepted_endpoints,5272
delaware_tsc_150,exceptions,9
delaware_tsc_150,hold_slack_ns,0.064554
delaware_tsc_150,max_delays_ns,26.666
delaware_tsc_150,period_ns,6.666
delaware_tsc_150,power_mw,55.8653
delaware_tsc_150,setup_slack_ns,0.430737
delaware_tsc_150,synth_cells,51044
delaware_tsc_150,timed_endpoints,28532
delaware_tsc_150,wire_length_um,3.77937e+06
delaware_tsc_compact,bench_msps,600
delaware_tsc_compact,cell_area_um2,937751
delaware_tsc_compact,core_area_um2,2.36627e+06
delaware_tsc_compact,die_area_um2,2.48676e+06
delaware_tsc_compact,excepted_endpoints,5272
delaware_tsc_compact,exceptions,9
delaware_tsc_compact,hold_slack_ns,0.035371
delaware_tsc_compact,max_delays_ns,26.666
delaware_tsc_compact,period_ns,6.666
delaware_tsc_compact,power_mw,56.4912
delaware_tsc_compact,setup_slack_ns,0.405307
delaware_tsc_compact,synth_cells,51044
delaware_tsc_compact,timed_endpoints,28532
delaware_tsc_compact,wire_length_um,3.99203e+06
delaware_tsc_stat1k,bench_msps,600
delaware_tsc_stat1k,cell_area_um2,904901
delaware_tsc_stat1k,core_area_um2,2.18893e+06
delaware_tsc_stat1k,die_area_um2,2.30489e+06
delaware_tsc_stat1k,excepted_endpoints,5332
delaware_tsc_stat1k,exceptions,11
delaware_tsc_stat1k,hold_slack_ns,0.108201
delaware_tsc_stat1k,max_delays_ns,26.666
delaware_tsc_stat1k,multicycles,3
delaware_tsc_stat1k,period_ns,6.666
delaware_tsc_stat1k,power_mw,54.6066
delaware_tsc_stat1k,setup_slack_ns,0.508616
delaware_tsc_stat1k,synth_cells,50720
delaware_tsc_stat1k,timed_endpoints,27386
delaware_tsc_stat1k,wire_length_um,3.05303e+06
