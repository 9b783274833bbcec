# ------------------------------------------------------------------
# 8_groute.tcl    Global route, antenna repair and timing repair
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set ::clock_tree_built 1
load_stage 7_cts {slow fast}
use_extraction_rules $platform(rcx_rules)
source_hook 8_groute pre

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Lower layers lose the most capacity, because pin access crowds them
# and the detailed router then needs far fewer passes.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $out_dir/reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 8_groute_initial extracted

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin_pct
check_placement
set antennas [check_antennas -report_file $out_dir/reports/8_antennas.rpt]
puts "antenna violations after repair: $antennas"

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin_ns
repair_hold $hold_margin_ns
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/8_congestion_final.rpt
check_placement -verbose

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

global_connect
check_supplies
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 3 > $out_dir/reports/8_groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out_dir/reports/8_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/8_groute_electrical.rpt

source_hook 8_groute post
report_stage 8_groute extracted
write_guides $out_dir/8_groute.guide
save_stage 8_groute
