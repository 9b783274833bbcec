# ------------------------------------------------------------------
# 7_cts_post.tcl    Top bank clock taps and repair behind them
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Bank clock taps
# ------------------------------------------------------------------

# Earliest clock arrival at the flops that take a bank's read data,
# through the buffers that repair put on the way
proc bank_capture_arrival {bank} {
  set arrivals {}
  foreach iterm [$bank getITerms] {
    if {![string match "$::sram_read_pins*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set inst [$load getInst]
          if {[is_flop $inst]} {
            lappend arrivals [rise_arrival [$inst getName]/[dict get $::platform(scan_pins) clock]]
          } elseif {[master_matches $inst $::platform(buffers)]} {
            lappend next [net_of_pin $inst X]
          }
        }
      }
      set nets $next
    }
  }
  if {[llength $arrivals] == 0} {
    error "no flop takes the read data of [$bank getName]"
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# The gate gets a buffer of its own beside it, fed from the nearest net
# of the tree that reaches it the lead ahead of the capturing flops.
# The buffer, the gate and the wire are allowed for by a fixed delay
# and a delay per micron.
proc tap_bank_gate {bank gate port lead} {
  set target [expr {[bank_capture_arrival $bank] - $lead}]
  set gate_pin [$gate findITerm $::bank_gate_pin]
  lassign [pin_center $gate_pin] x y

  set best ""
  foreach net [[block] getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] > $::cts_cluster_size} {
      continue
    }
    lassign [pin_center $driver] dx dy
    set distance [microns [expr {abs($dx - $x) + abs($dy - $y)}]]
    if {$best ne "" && $distance >= [lindex $best 0]} {
      continue
    }
    if {![buffered_from_port $net $port]} {
      continue
    }
    set arrival [rise_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$arrival + $::sram_tap_delay_ns + $distance * $::sram_tap_wire_ns_per_um <= $target} {
      set best [list $distance $net $arrival]
    }
  }
  if {$best eq ""} {
    error "no tree net reaches [$bank getName] $lead ns ahead of its flops"
  }
  lassign $best distance net arrival

  set index  [instance_index $bank]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::sram_tap_buffer] bank_clock_tap_$index]
  set tap    [new_net bank_clock_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap
  $gate setDoNotTouch 0
  $gate_pin connect $tap
  $gate setDoNotTouch 1
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return [list $bank $net $arrival $distance]
}

set taps {}
foreach entry $bank_gates {
  lassign $entry bank gate net
  lappend taps [tap_bank_gate $bank $gate [input_port_of $net] $sram_clock_lead_ns]
}
detailed_placement
estimate_parasitics -placement

set lines [list [format "%-26s %-20s %8s %8s %8s %8s" bank tap_net tap_ns um sram_ns flops_ns]]
foreach entry $taps {
  lassign $entry bank net arrival distance
  lappend lines [format "%-26s %-20s %8.3f %8.1f %8.3f %8.3f" [$bank getName] [$net getName] $arrival \
                   $distance [rise_arrival [$bank getName]/$sram_clock_pin] [bank_capture_arrival $bank]]
}
set report [open $out_dir/reports/7_bank_clock.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# ------------------------------------------------------------------
# Partition clock balance
# ------------------------------------------------------------------

# The partition's registers follow its clock pin by the mean arrival
# written beside its view. Their arrival is reported against the mean
# of the top's own registers.
proc top_register_mean {} {
  set arrivals {}
  foreach inst [[block] getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set arrival [rise_arrival [$inst getName]/[dict get $::platform(scan_pins) clock]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no clock arrival at the top's registers"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set top_mean [top_register_mean]
set latency  [block_latency [lindex [block_views LIB] 0]]
set lines    [list [format "%-10s %10s %14s %12s" partition pin_ns registers_ns top_ns]]
foreach partition [sort_by_index [insts_of_master $partition_master]] {
  set pin [rise_arrival [$partition getName]/$partition_clock_pin]
  lappend lines [format "%-10s %10.3f %14.3f %12.3f" [$partition getName] $pin [expr {$pin + $latency}] $top_mean]
}
set report [open $out_dir/reports/7_partition_clock.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# ------------------------------------------------------------------
# Repair behind the taps
# ------------------------------------------------------------------

# The banks were unclocked during the repair of the stage, so their
# paths are repaired here, and the hold cells of the pass-through join
# their channels before the last legalization.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin_ns
repair_hold $hold_margin_ns
puts "pass-through: [admit_pass_through] cells joined their channels"
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_clock_skew -digits 3 > $out_dir/reports/7_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $out_dir/reports/7_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out_dir/reports/7_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/7_cts_electrical.rpt
