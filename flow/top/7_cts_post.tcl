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
# Pass-through clock
# ------------------------------------------------------------------

# Stage two sits at the north ends of the channels and hangs off the
# tree's north-band branches, whose leaf buffers the tree reaches about
# 0.1 ns before the average leaf at slow. The long trunks to the
# channel mouths in the south strip, where stage one sits, make the
# latest registers, so stage two lies in the early tail of a tree that
# is still within its skew limit. Its outputs are timed against the
# register mean with a minimum output delay of 0, and an early stage
# two leaves the north pins less hold than their own clock-to-output
# delay. Each leaf net of the stage therefore gets buffers in front of
# the stage's clock pins, until its earliest flop follows the mean of
# the whole block, the partitions' registers included, by the lag of the
# settings at slow and fast. The arrivals are midway
# between early and late, as the port budgets count them.
#
# The arrivals are judged on a trial global route, whose wires put
# single leaves far nearer their sign-off arrival than placement
# estimates do. The repair below goes on with placement estimates.
proc clock_midpoint {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return {}
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

# A block's register count and mean register clock arrival, from the
# file beside its view
proc block_arrivals {lib} {
  set file [open [regsub {\.lib$} $lib .latency]]
  set text [read $file]
  close $file
  if {![regexp {registers\s+([0-9]+)} $text -> registers]} {
    error "no register count beside $lib"
  }
  return [list $registers [block_latency $lib]]
}

proc clock_register_mean {clock corner} {
  set sum 0.0
  set count 0
  foreach inst [[block] getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    lassign [clock_midpoint [$inst getName]/[dict get $::platform(scan_pins) clock] $corner] name arrival
    if {$name eq $clock} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register clocked by $clock"
  }

  # The port budgets count from the mean over every register of the
  # block, so each partition's registers count too, at its clock pin's
  # arrival plus the mean written beside its view of that corner.
  set libs [block_libs $corner]
  foreach partition [insts_of_master $::partition_master] {
    lassign [clock_midpoint [$partition getName]/$::partition_clock_pin $corner] name arrival
    if {$name ne $clock} {
      continue
    }
    lassign [block_arrivals [lindex $libs 0]] registers mean
    set sum [expr {$sum + $registers * ($arrival + $mean)}]
    incr count $registers
  }
  return [expr {$sum / $count}]
}

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

set stage_two  [stage_two_flops]
set clock_pin  [dict get $platform(scan_pins) clock]
set pass_clock [lindex [clock_midpoint [[lindex $stage_two 0] getName]/$clock_pin slow] 0]
set lines      [list [format "%-6s %-24s %6s %10s %10s" round net flops slow_ps fast_ps]]
set buffers    0
for {set round 1} {$round <= $pass_clock_rounds + 1} {incr round} {
  estimate_parasitics -global_routing
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [clock_register_mean $pass_clock $corner]
  }
  set leaves [dict create]
  foreach flop $stage_two {
    dict lappend leaves [[[$flop findITerm $clock_pin] getNet] getName] $flop
  }

  set early {}
  dict for {net flops} $leaves {
    set lags {}
    foreach corner {slow fast} {
      set lag 1e9
      foreach flop $flops {
        lassign [clock_midpoint [$flop getName]/$clock_pin $corner] name arrival
        set lag [expr {min($lag, $arrival - [dict get $means $corner])}]
      }
      lappend lags [expr {1000.0 * $lag}]
    }
    lappend lines [format "%-6d %-24s %6d %10.1f %10.1f" $round $net [llength $flops] {*}$lags]
    if {[tcl::mathfunc::min {*}$lags] < 1000.0 * $pass_clock_lag_ns} {
      lappend early $flops
    }
  }
  if {[llength $early] == 0 || $round > $pass_clock_rounds} {
    break
  }

  # Each buffer starts at the middle of its flops and is legalized
  # beside the channel, whose region holds the bus alone.
  global_route -start_incremental
  foreach flops $early {
    set pins {}
    set x 0
    set y 0
    foreach flop $flops {
      lappend pins [get_pins "[$flop getName]/$clock_pin"]
      lassign [$flop getLocation] fx fy
      incr x $fx
      incr y $fy
    }
    set buffer [[block] findInst [get_full_name [insert_buffer -load_pins $pins -buffer_cell $pass_clock_buffer \
      -buffer_name pass_clock -net_name pass_clock]]]
    $buffer setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
    $buffer setPlacementStatus PLACED
    incr buffers
  }
  detailed_placement
  global_route -end_incremental
}
if {[llength $early] > 0} {
  error "stage two stays ahead of the register mean after $pass_clock_rounds rounds of buffers"
}
estimate_parasitics -placement

set report [open $out_dir/reports/7_pass_clock.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
puts "pass-through: $buffers clock buffers in front of stage two"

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
