# ------------------------------------------------------------------
# handoff_check.tcl    One level's hand-off views read back
# ------------------------------------------------------------------

set corners $::env(CHECK_CORNERS)
set results [open $::env(CHECK_RESULTS) w]

proc result {args} {
  puts $::results [join $args "\t"]
  flush $::results
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(CHECK_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

foreach port [concat [all_inputs] [all_outputs]] {
  result port [get_full_name $port] [get_property $port direction]
}

foreach corner $corners {
  read_spef -corner $corner $::env(CHECK_SPEF_$corner)
}
report_parasitic_annotation -report_unannotated

# An input that nothing reads has no net to extract, so it is listed.
foreach port [all_inputs] {
  if {[llength [get_fanout -from $port -pin_levels 1]] == 1} {
    result unloaded [get_full_name $port]
  }
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

puts "reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "read $::env(CHECK_SDC)"

result constraints [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
                      -generated_clocks]

# check_setup also lists an endpoint that only a set_max_delay bounds,
# such as a partition's reset pin behind the scan reset bypass. The worst
# maximum path into each listed endpoint is reported, so that a bounded
# endpoint can be told from one with no constraint at all.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listed [sta::redirect_string_end]
foreach line [split $listed "\n"] {
  set name [string trim $line]
  if {![string match "  *" $line] || $name eq ""} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    continue
  }
  sta::redirect_string_begin
  report_checks -to $pins -path_delay max -format end -digits 3
  set report [sta::redirect_string_end]
  if {[regexp {max_delay/setup group path delay} $report]
      && [regexp -line {^\S+.*\s([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $report -> required actual slack]} {
    result bounded $name $slack
  }
}

# ------------------------------------------------------------------
# Worst slack of each corner
# ------------------------------------------------------------------

foreach corner $corners {
  result slack setup $corner [worst_slack -max -scene $corner]
  result slack hold  $corner [worst_slack -min -scene $corner]
  report_checks -scenes $corner -path_delay max -group_path_count 1 -digits 3
  report_checks -scenes $corner -path_delay min -group_path_count 1 -digits 3
}

# Worst slack at each port over the corners
foreach port [concat [all_inputs] [all_outputs]] {
  result port_slack [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
}

result done
close $results
