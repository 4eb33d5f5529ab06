name,figure,value
hoki_nda,array_line_rate,0.969697
hoki_nda,bench_lanes,8
hoki_nda,bench_lines,384
hoki_nda,bench_mac_cycles,1584
hoki_nda,cell_area_um2,13470.4
hoki_nda,core_area_um2,29785.2
hoki_nda,die_area_um2,31390.2
hoki_nda,excepted_endpoints,37805
hoki_nda,exceptions,49
hoki_nda,hold_slack_ns,0.008636
hoki_nda,max_delays_ns,1
hoki_nda,period_ns,1.1765
hoki_nda,power_mw,114.431
hoki_nda,setup_slack_ns,0.033965
hoki_nda,synth_cells,83030
hoki_nda,timed_endpoints,91432
hoki_nda,wire_length_um,591973
hoki_nda_eco1,array_line_rate,0.969697
hoki_nda_eco1,bench_lanes,8
hoki_nda_eco1,bench_lines,384
hoki_nda_eco1,bench_mac_cycles,1584
hoki_nda_eco1,cell_area_um2,13287
hoki_nda_eco1,core_area_um2,29785.2
hoki_nda_eco1,die_area_um2,31390.2
hoki_nda_eco1,excepted_endpoints,39273
hoki_nda_eco1,exceptions,53
hoki_nda_eco1,hold_slack_ns,0.006474
hoki_nda_eco1,max_delays_ns,1
hoki_nda_eco1,period_ns,1.1765
hoki_nda_eco1,power_mw,114.291
hoki_nda_eco1,setup_slack_ns,0.02154
hoki_nda_eco1,synth_cells,82931
hoki_nda_eco1,timed_endpoints,91350
hoki_nda_eco1,wire_length_um,594109
hoki_nda_eco2,array_line_rate,0.969697
hoki_nda_eco2,bench_lanes,8
hoki_nda_eco2,bench_lines,384
hoki_nda_eco2,bench_mac_cycles,1584
hoki_nda_eco2,cell_area_um2,13287
hoki_nda_eco2,core_area_um2,29785.2
hoki_nda_eco2,die_area_um2,31390.2
hoki_nda_eco2,excepted_endpoints,39298
hoki_nda_eco2,exceptions,53
hoki_nda_eco2,hold_slack_ns,0.006326
hoki_nda_eco2,max_delays_ns,1
hoki_nda_eco2,period_ns,1.1765
hoki_nda_eco2,power_mw,114.271
hoki_nda_eco2,setup_slack_ns,0.021539
hoki_nda_eco2,synth_cells,81993
hoki_nda_eco2,timed_endpoints,91368
hoki_nda_eco2,wire_length_um,595351
