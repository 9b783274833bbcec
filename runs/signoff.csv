name,figure,value
wfc_quad,bench_compression_ratio,2.02
wfc_quad,bench_event_cycles,130.56
wfc_quad,cell_area_um2,610769
wfc_quad,core_area_um2,1.72981e+06
wfc_quad,die_area_um2,1.74573e+06
wfc_quad,excepted_endpoints,0
wfc_quad,exceptions,2
wfc_quad,hold_slack_ns,0.132926
wfc_quad,period_ns,9.71
wfc_quad,power_mw,10.2862
wfc_quad,setup_slack_ns,1.34845
wfc_quad,synth_cells,25783
wfc_quad,timed_endpoints,26090
wfc_quad,wire_length_um,1.85181e+06
wfc_top,bench_compression_ratio,2.02
wfc_top,bench_event_cycles,130.56
wfc_top,cell_area_um2,558777
wfc_top,core_area_um2,9.29524e+06
wfc_top,die_area_um2,9.34077e+06
wfc_top,excepted_endpoints,1454
wfc_top,exceptions,8
wfc_top,hold_slack_ns,0.147044
wfc_top,max_delays_ns,49.71
wfc_top,period_ns,9.71
wfc_top,power_mw,76.8943
wfc_top,setup_slack_ns,1.04322
wfc_top,synth_cells,21094
wfc_top,timed_endpoints,24272
wfc_top,wire_length_um,3.7935e+06
