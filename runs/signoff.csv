name,figure,value
wfc_quad,cell_area_um2,630096
wfc_quad,core_area_um2,1.72981e+06
wfc_quad,die_area_um2,1.74573e+06
wfc_quad,excepted_endpoints,0
wfc_quad,exceptions,2
wfc_quad,hold_slack_ns,0.112328
wfc_quad,period_ns,9.71
wfc_quad,power_mw,18.8783
wfc_quad,setup_slack_ns,1.00623
wfc_quad,synth_cells,26756
wfc_quad,timed_endpoints,27386
wfc_quad,wire_length_um,1.89167e+06
wfc_top,bench_compression_ratio,2.02
wfc_top,bench_event_cycles,110.08
wfc_top,cell_area_um2,514257
wfc_top,core_area_um2,9.29524e+06
wfc_top,die_area_um2,9.34077e+06
wfc_top,excepted_endpoints,2050
wfc_top,exceptions,8
wfc_top,hold_slack_ns,0.121781
wfc_top,max_delays_ns,49.71
wfc_top,period_ns,9.71
wfc_top,power_mw,85.4464
wfc_top,setup_slack_ns,1.31195
wfc_top,synth_cells,19371
wfc_top,timed_endpoints,23166
wfc_top,wire_length_um,3.09986e+06
