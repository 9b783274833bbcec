# ------------------------------------------------------------------
# handoff_check.tcl    One level's hand-off views read back
# ------------------------------------------------------------------

set results [open $::env(CHECK_RESULTS) w]

proc result {args} {
  puts $::results [join $args "\t"]
  flush $::results
}

# ------------------------------------------------------------------
# Views of one corner
# ------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

foreach port [concat [all_inputs] [all_outputs]] {
  result port [get_full_name $port] [get_property $port direction]
}

read_spef $::env(CHECK_SPEF)
report_parasitic_annotation -report_unannotated

# An input that nothing reads has no net to extract, so it is listed.
# So is an output of a hardened block that the level above leaves
# unconnected, such as a partition's bank tag, which the top reads only
# in an RTL assertion.
foreach port [all_inputs] {
  if {[llength [get_fanout -from $port -pin_levels 1]] == 1} {
    result unloaded [get_full_name $port]
  }
}
foreach block [get_cells -quiet -filter {ref_name =~ wfc_*}] {
  foreach pin [get_pins -quiet -of_objects $block -filter {direction == output}] {
    if {[llength [get_fanout -from $pin -pin_levels 1]] == 1} {
      result unloaded [get_full_name $pin]
    }
  }
}

# So is a cell output that has no net at all, such as a spare cell's. The
# timer gives such a pin the net NULL.
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
    result unloaded [get_full_name $pin]
  }
}

# A spare flop's clock is tied, so it is an unclocked register. The cell
# that drives each spare flop's clock pin is listed, and only a clock
# tied low is allowed.
foreach cell [get_cells -quiet spare_*] {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin eq ""} {
    continue
  }
  set drivers {}
  foreach net [get_nets -quiet -of_objects $pin] {
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_property [get_cells -of_objects $driver] ref_name]
    }
  }
  result spare_clock [get_full_name $pin] [join $drivers ,]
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
# Clock arrival at the registers
# ------------------------------------------------------------------

# Each register's clock arrival, midway between early and late, for
# every clock that a port budget counts from. Macros, memories and clock
# gates are no registers of the tree. The kit's SRAM views mark their
# cells as memories, and only some of them as macros.
foreach {clock reference} $::env(CHECK_REFERENCES) {
  set head "($clock ^) r "
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      result arrival $clock [get_full_name $pin] $early $late
    }
  }
}

# ------------------------------------------------------------------
# Worst slacks
# ------------------------------------------------------------------

result slack setup [worst_slack -max]
result slack hold  [worst_slack -min]

# Sign-off's setup and hold items leave out the paths to output ports,
# which its port budgets judge, so the worst path to any other endpoint
# is reported beside the worst of all.
foreach {check side} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
      result inner_slack $check [get_property $path slack] [get_full_name $end]
      break
    }
  }
}
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

foreach port [concat [all_inputs] [all_outputs]] {
  result port_slack [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
}

result done
close $results
