# ------------------------------------------------------------------
# 9_droute.tcl    Detailed route
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set ::clock_tree_built 1
load_stage 8_groute {slow fast}
use_extraction_rules $platform(rcx_rules)
source_hook 9_droute pre

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route -output_drc $out_dir/reports/9_droute_drc.rpt -verbose 1
set antennas [check_antennas -report_file $out_dir/reports/9_antennas.rpt]
puts "antenna violations after routing: $antennas"
report_wiring

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $platform(rcx_rules) -for_timing
report_checks -path_delay max -group_path_count 5 -digits 3 > $out_dir/reports/9_droute_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out_dir/reports/9_droute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/9_droute_electrical.rpt

source_hook 9_droute post
report_stage 9_droute extracted
save_stage 9_droute
