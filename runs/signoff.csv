name,figure,value
bluefish_rsd,bench_latency_cycles,704
bluefish_rsd,bench_output_rate_mbps,353.97
bluefish_rsd,bench_throughput_mbps,384.25
bluefish_rsd,cell_area_um2,711459
bluefish_rsd,core_area_um2,1.66268e+06
bluefish_rsd,die_area_um2,1.72066e+06
bluefish_rsd,excepted_endpoints,0
bluefish_rsd,exceptions,4
bluefish_rsd,hold_slack_ns,0.070045
bluefish_rsd,period_ns,6.94
bluefish_rsd,power_mw,32.5053
bluefish_rsd,setup_slack_ns,0.624466
bluefish_rsd,synth_cells,38408
bluefish_rsd,timed_endpoints,20998
bluefish_rsd,wire_length_um,1.95246e+06
bluefish_rsd_c,bench_latency_cycles,704
bluefish_rsd_c,bench_output_rate_mbps,353.97
bluefish_rsd_c,bench_throughput_mbps,384.25
bluefish_rsd_c,cell_area_um2,671949
bluefish_rsd_c,core_area_um2,1.44667e+06
bluefish_rsd_c,die_area_um2,1.50078e+06
bluefish_rsd_c,excepted_endpoints,0
bluefish_rsd_c,exceptions,3
bluefish_rsd_c,hold_slack_ns,0.096173
bluefish_rsd_c,period_ns,6.94
bluefish_rsd_c,power_mw,32.3005
bluefish_rsd_c,setup_slack_ns,0.583114
bluefish_rsd_c,synth_cells,38427
bluefish_rsd_c,timed_endpoints,26161
bluefish_rsd_c,wire_length_um,1.97661e+06
bluefish_rsd_eco,bench_latency_cycles,704
bluefish_rsd_eco,bench_output_rate_mbps,353.97
bluefish_rsd_eco,bench_throughput_mbps,384.25
bluefish_rsd_eco,cell_area_um2,711459
bluefish_rsd_eco,core_area_um2,1.66268e+06
bluefish_rsd_eco,die_area_um2,1.72066e+06
bluefish_rsd_eco,excepted_endpoints,0
bluefish_rsd_eco,exceptions,4
bluefish_rsd_eco,hold_slack_ns,0.070041
bluefish_rsd_eco,period_ns,6.94
bluefish_rsd_eco,power_mw,32.5055
bluefish_rsd_eco,setup_slack_ns,0.622699
bluefish_rsd_eco,synth_cells,38427
bluefish_rsd_eco,timed_endpoints,21006
bluefish_rsd_eco,wire_length_um,1.95483e+06
