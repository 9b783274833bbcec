# ------------------------------------------------------------------
# flat_timing.tcl    Top and partitions timed as one design
# ------------------------------------------------------------------

set mode       $::env(FLAT_MODE)
set partitions $::env(FLAT_PARTITIONS)
set results    [open $::env(FLAT_RESULTS) w]

proc result {args} {
  puts $::results [join $args "\t"]
  flush $::results
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)

# The hierarchy stays, so that the partitions' pins can be named.
link_design -hier $::env(FLAT_TOP)

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------

# A missing file is recorded, and the run goes on so that its paths
# can still be read.
proc read_parasitics {name spef args} {
  if {![file exists $spef]} {
    result parasitics $name missing $spef
    return
  }
  read_spef {*}$args $spef
  result parasitics $name read $spef
}

read_parasitics top $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_parasitics $partition $::env(FLAT_PARTITION_SPEF) -path $partition
}
report_parasitic_annotation -report_unannotated

# An input that nothing reads has no net to extract, so it is listed.
foreach port [all_inputs] {
  if {[llength [get_fanout -from $port -pin_levels 1]] == 1} {
    result unloaded [get_full_name $port]
  }
}

# So is a cell output that has no net at all, such as a spare cell's.
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    result unloaded [get_full_name $pin]
  }
}

# The port budgets count from the mean clock arrival over every register
# of the flat design, which the constraints find behind a built tree.
set ::clock_tree_built 1
set ::WFC_MODE $mode
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Worst paths of the whole design
# ------------------------------------------------------------------

result slack setup [worst_slack -max]
result slack hold  [worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

proc worst_end {ends} {
  set worst {}
  foreach end $ends {
    if {$worst eq {} || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set launch  [all_registers -clock_pins]
set capture [all_registers -data_pins]

# Register paths alone, apart from the port budgets
foreach {check delay} {setup max hold min} {
  set end [worst_end [find_timing_paths -from $launch -to $capture -path_delay $delay -group_path_count 1]]
  result registers $check [expr {$end eq {} ? "none" : [get_property $end slack]}]
}

# ------------------------------------------------------------------
# Paths through each partition's pins
# ------------------------------------------------------------------

# Pins of one direction, without the clock, or without every pin that
# is no data when data_only is set
proc boundary_pins {partition direction {data_only 0}} {
  set skipped [expr {$data_only ? $::env(FLAT_NOT_DATA) : {clk}}]
  set found {}
  foreach pin [get_pins $partition/*] {
    if {[get_property $pin direction] eq $direction && [get_name $pin] ni $skipped} {
      lappend found $pin
    }
  }
  return $found
}

proc report_worst {name through args} {
  foreach {check delay} {setup max hold min} {
    set end [worst_end [find_timing_paths {*}$args -through $through -path_delay $delay -group_path_count 1]]
    if {$end eq {}} {
      result boundary {*}$name $check none
      continue
    }
    result boundary {*}$name $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    report_checks {*}$args -through $through -path_delay $delay -format full_clock_expanded
  }
}

set adc [get_ports adc_*]
foreach partition $partitions {
  report_worst [list $partition in]  [boundary_pins $partition input] -from $launch -to $capture
  report_worst [list $partition out] [boundary_pins $partition output] -from $launch -to $capture
  report_worst [list $partition adc] [boundary_pins $partition input] -from $adc
}

# ------------------------------------------------------------------
# Clock arrival at the registers of port and partition pins
# ------------------------------------------------------------------

# Register clock pins of the cells behind leaf pins; ports are left out
proc register_clocks {objects} {
  set found {}
  foreach name [lsearch -all -inline -glob [lmap object $objects {get_full_name $object}] */*] {
    foreach cell [get_cells -of_objects [get_pins $name]] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
          lappend found [get_full_name $pin]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc report_registers {group names} {
  foreach name $names {
    set pin [get_pins $name]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    result register $group [join $clocks ,] $name [get_property $pin arrival_max_rise]
  }
}

proc in_partition {partitions name} {
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      return 1
    }
  }
  return 0
}

foreach partition $partitions {
  set ins  [boundary_pins $partition input 1]
  set outs [boundary_pins $partition output 1]
  set near [register_clocks [concat [get_fanout -from $ins -endpoints_only -flat] \
                                    [get_fanin -to $outs -startpoints_only -flat]]]
  set far  [register_clocks [concat [get_fanin -to $ins -startpoints_only -flat] \
                                    [get_fanout -from $outs -endpoints_only -flat]]]
  report_registers "$partition pins" [lsearch -all -inline -glob $near $partition/*]
  report_registers "top facing $partition" [lmap name $far {
    if {[in_partition $partitions $name]} continue
    set name
  }]
}

# Clocks, resets and the static scan controls reach every register, so
# they are not port paths.
set data_inputs [lmap port [all_inputs] {
  if {[get_name $port] in $::env(FLAT_NOT_DATA)} continue
  set port
}]
report_registers "top ports" [register_clocks [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                                                      [get_fanin -to [all_outputs] -startpoints_only -flat]]]

result done
close $results
