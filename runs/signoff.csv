name,figure,value
wfc_quad,bench_compression_ratio,2.46
wfc_quad,bench_event_cycles,111.11
wfc_quad,cell_area_um2,607543
wfc_quad,core_area_um2,1.72981e+06
wfc_quad,die_area_um2,1.74573e+06
wfc_quad,excepted_endpoints,0
wfc_quad,exceptions,2
wfc_quad,hold_slack_ns,0.101588
wfc_quad,period_ns,9.71
wfc_quad,power_mw,9.83269
wfc_quad,setup_slack_ns,1.3518
wfc_quad,synth_cells,25871
wfc_quad,timed_endpoints,26066
wfc_quad,wire_length_um,1.81884e+06
