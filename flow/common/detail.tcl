# ------------------------------------------------------------------
# detail.tcl    Detailed placement and placement reports
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 5_repair

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
improve_placement

# Legal places lengthen some wires, so slew and load are repaired once
# more before the last legalization.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Flow checks
# ------------------------------------------------------------------

# Cells added since the grid get their supplies here.
global_connect
check_supplies
check_macros
check_constraints

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 3 > $out_dir/reports/6_detail_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/6_detail_electrical.rpt
report_design_area

report_spares $out_dir/reports/spare_cells_6_detail.rpt
report_stage 6_detail
save_stage 6_detail
write_verilog $out_dir/6_detail.v
