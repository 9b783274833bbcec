# ------------------------------------------------------------------
# 11_final.tcl    Final database, netlist and sign-off reports
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set ::clock_tree_built 1
load_stage 10_fill {slow fast}
use_extraction_rules $platform(rcx_rules)
source_hook 11_final pre

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_placement -verbose
global_connect
check_supplies
set antennas [check_antennas -report_file $out_dir/reports/11_antennas.rpt]
puts "antenna violations: $antennas"

# The fillers came after routing, so the router's rules are checked
# once more on the whole layout.
detailed_route -check_only -output_drc $out_dir/reports/11_final_drc.rpt

# ------------------------------------------------------------------
# Database and netlist
# ------------------------------------------------------------------

# The database and DEF are written before extraction, which would
# drop the router's patches from them.
save_stage 11_final
write_verilog $out_dir/11_final.v

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $platform(rcx_rules) -for_timing
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 3 \
    > $out_dir/reports/11_final_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 3 \
    > $out_dir/reports/11_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/11_final_electrical.rpt
report_clock_skew -digits 3 > $out_dir/reports/11_final_skew.rpt
report_design_area

source_hook 11_final post
report_stage 11_final extracted
