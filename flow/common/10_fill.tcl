# ------------------------------------------------------------------
# 10_fill.tcl    Filler cells in the rows
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set ::clock_tree_built 1
load_stage 9_droute
source_hook 10_fill pre

# Plain fillers only: the kit's decap cells break a Metal1 rule.
filler_placement $platform(fill_cells)
global_connect
check_supplies
check_placement -verbose

source_hook 10_fill post
report_stage 10_fill 0
save_stage 10_fill
