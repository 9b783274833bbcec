name,figure,value
wfc_quad,cell_area_um2,626061
wfc_quad,core_area_um2,1.72981e+06
wfc_quad,die_area_um2,1.74573e+06
wfc_quad,excepted_endpoints,0
wfc_quad,exceptions,2
wfc_quad,hold_slack_ns,0.111687
wfc_quad,period_ns,9.71
wfc_quad,power_mw,23.2579
wfc_quad,setup_slack_ns,0.955842
wfc_quad,synth_cells,26589
wfc_quad,timed_endpoints,27322
wfc_quad,wire_length_um,1.91543e+06
wfc_top,bench_compression_ratio,2.02
wfc_top,bench_event_cycles,110.08
wfc_top,cell_area_um2,500604
wfc_top,core_area_um2,9.29524e+06
wfc_top,die_area_um2,9.34077e+06
wfc_top,excepted_endpoints,2110
wfc_top,exceptions,8
wfc_top,hold_slack_ns,0.108236
wfc_top,max_delays_ns,49.71
wfc_top,period_ns,9.71
wfc_top,power_mw,125.239
wfc_top,setup_slack_ns,0.593303
wfc_top,synth_cells,19122
wfc_top,timed_endpoints,23082
wfc_top,wire_length_um,2.99796e+06
wfc_top-e1,bench_compression_ratio,2.02
wfc_top-e1,bench_event_cycles,110.08
wfc_top-e1,cell_area_um2,500656
wfc_top-e1,core_area_um2,9.29524e+06
wfc_top-e1,die_area_um2,9.34077e+06
wfc_top-e1,excepted_endpoints,2110
wfc_top-e1,exceptions,8
wfc_top-e1,hold_slack_ns,0.108188
wfc_top-e1,max_delays_ns,49.71
wfc_top-e1,period_ns,9.71
wfc_top-e1,power_mw,125.239
wfc_top-e1,setup_slack_ns,0.593342
wfc_top-e1,synth_cells,19147
wfc_top-e1,timed_endpoints,23084
wfc_top-e1,wire_length_um,2.99799e+06
