# ------------------------------------------------------------------
# scan_swap.tcl    Scan flops and clock gates before the grid
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] scan.tcl]

load_stage 1_floorplan

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

set gates [handle_clock_gates $scan_enable_port]
puts "clock gates: [llength $gates], kept and held on $scan_enable_port"

# ------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------

set swapped [swap_scan_flops]
set plain 0
foreach master [dict keys $platform(scan_twins)] {
  incr plain [llength [insts_of_master $master]]
}
puts "scan flops: $swapped swapped, $plain plain flops left"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

report_stage 2_scan 0
save_stage 2_scan
