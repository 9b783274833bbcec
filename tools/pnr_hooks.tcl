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
