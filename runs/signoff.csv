name,figure,value
bluefish_rsd,bench_latency_cycles,704
bluefish_rsd,bench_output_rate_mbps,353.97
bluefish_rsd,bench_throughput_mbps,384.25
bluefish_rsd,cell_area_um2,695697
bluefish_rsd,core_area_um2,1.66268e+06
bluefish_rsd,die_area_um2,1.72066e+06
bluefish_rsd,excepted_endpoints,0
bluefish_rsd,exceptions,4
bluefish_rsd,hold_slack_ns,0.071681
bluefish_rsd,period_ns,6.94
bluefish_rsd,power_mw,31.4659
bluefish_rsd,setup_slack_ns,0.540648
bluefish_rsd,synth_cells,38585
bluefish_rsd,timed_endpoints,20968
bluefish_rsd,wire_length_um,1.87438e+06
bluefish_rsd_eco1,bench_latency_cycles,704
bluefish_rsd_eco1,bench_output_rate_mbps,353.97
bluefish_rsd_eco1,bench_throughput_mbps,384.25
bluefish_rsd_eco1,cell_area_um2,695779
bluefish_rsd_eco1,core_area_um2,1.66268e+06
bluefish_rsd_eco1,die_area_um2,1.72066e+06
bluefish_rsd_eco1,excepted_endpoints,0
bluefish_rsd_eco1,exceptions,4
bluefish_rsd_eco1,hold_slack_ns,0.071681
bluefish_rsd_eco1,period_ns,6.94
bluefish_rsd_eco1,power_mw,31.4683
bluefish_rsd_eco1,setup_slack_ns,0.540647
bluefish_rsd_eco1,synth_cells,38517
bluefish_rsd_eco1,timed_endpoints,20968
bluefish_rsd_eco1,wire_length_um,1.87494e+06
