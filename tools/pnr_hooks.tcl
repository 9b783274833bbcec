# ------------------------------------------------------------------
# pnr_hooks.tcl    Router-specific steps used by the layout stages
# ------------------------------------------------------------------

# Estimates before extraction follow the extraction rules
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc report_wiring {} {
  set faults [check_wiring]
  puts "wiring faults: $faults"
}

# On extracted wires the router's hold repair also pads endpoints that
# meet the margin narrowly. The flag keeps it to those under the margin,
# as on estimated wires.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
