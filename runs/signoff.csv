name,figure,value
buteo_rte,bench_lookup_latency_cycles,8
buteo_rte,bench_lookup_rate_pct,100
buteo_rte,cell_area_um2,12859.3
buteo_rte,core_area_um2,98512.4
buteo_rte,die_area_um2,101412
buteo_rte,excepted_endpoints,6384
buteo_rte,exceptions,36
buteo_rte,hold_slack_ns,0.006165
buteo_rte,max_delays_ns,6.063
buteo_rte,period_ns,0.709
buteo_rte,power_mw,114.487
buteo_rte,setup_slack_ns,0.0231
buteo_rte,synth_cells,60943
buteo_rte,timed_endpoints,152030
buteo_rte,wire_length_um,1.36911e+06
buteo_rte-rev1,bench_lookup_latency_cycles,8
buteo_rte-rev1,bench_lookup_rate_pct,100
buteo_rte-rev1,cell_area_um2,11966.2
buteo_rte-rev1,core_area_um2,96604.2
buteo_rte-rev1,die_area_um2,99475.8
buteo_rte-rev1,excepted_endpoints,6516
buteo_rte-rev1,exceptions,36
buteo_rte-rev1,hold_slack_ns,0.001331
buteo_rte-rev1,max_delays_ns,5.709
buteo_rte-rev1,period_ns,0.709
buteo_rte-rev1,power_mw,115.051
buteo_rte-rev1,setup_slack_ns,0.020859
buteo_rte-rev1,synth_cells,53519
buteo_rte-rev1,timed_endpoints,140034
buteo_rte-rev1,wire_length_um,1.30809e+06
