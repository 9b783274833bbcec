# ------------------------------------------------------------------
# repair.tcl    Electrical and setup repair after global placement
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 4_place
estimate_parasitics -placement

# ------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------

# The scan enable gets its buffer tree here, from the fanout limit.
repair_design

# ------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------

# Clocks are still ideal, so hold waits for the clock tree.
repair_timing -setup -setup_margin $setup_margin_ns

report_stage 5_repair
save_stage 5_repair
