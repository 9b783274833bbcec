name,figure,value
wfc_quad,bench_compression_ratio,2.03
wfc_quad,bench_event_cycles,126.16
wfc_quad,cell_area_um2,605003
wfc_quad,core_area_um2,1.72981e+06
wfc_quad,die_area_um2,1.74573e+06
wfc_quad,excepted_endpoints,0
wfc_quad,exceptions,2
wfc_quad,hold_slack_ns,0.098538
wfc_quad,period_ns,9.71
wfc_quad,power_mw,9.96613
wfc_quad,setup_slack_ns,1.46876
wfc_quad,synth_cells,25783
wfc_quad,timed_endpoints,26090
wfc_quad,wire_length_um,1.84654e+06
wfc_top,bench_compression_ratio,2.03
wfc_top,bench_event_cycles,126.16
wfc_top,cell_area_um2,548990
wfc_top,core_area_um2,9.29524e+06
wfc_top,die_area_um2,9.34077e+06
wfc_top,excepted_endpoints,1454
wfc_top,exceptions,8
wfc_top,hold_slack_ns,0.107281
wfc_top,max_delays_ns,49.71
wfc_top,period_ns,9.71
wfc_top,power_mw,75.2183
wfc_top,setup_slack_ns,0.955668
wfc_top,synth_cells,21085
wfc_top,timed_endpoints,24272
wfc_top,wire_length_um,3.54515e+06
