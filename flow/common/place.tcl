# ------------------------------------------------------------------
# place.tcl    Global placement, scan chains and spare cells
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] scan.tcl]

load_stage 3_grid

# ------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------

# Chains are stitched by location, so a first placement without them
# only orders the flops.
global_placement -density $place_density -routability_driven

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

set chains [stitch_chains $scan_chains $scan_enable_port $scan_band_um]

set lines [list [format "%-8s %-6s %s" clock bit flops]]
foreach chain $chains {
  lassign $chain clock bit flops
  lappend lines [format "%-8s %-6s %d" $clock $bit $flops]
}
set report [open $out_dir/reports/scan_chains.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# ------------------------------------------------------------------
# Final placement
# ------------------------------------------------------------------

global_placement -density $place_density -routability_driven -timing_driven -incremental

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] spares.tcl]

# ------------------------------------------------------------------
# Flow checks
# ------------------------------------------------------------------

global_connect
check_supplies -pins
check_macros
check_constraints

report_stage 4_place
save_stage 4_place
