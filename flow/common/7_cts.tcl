# ------------------------------------------------------------------
# 7_cts.tcl    Clock tree, SRAM clock taps and repair
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] scan.tcl]

load_stage 6_detail {slow fast}
use_extraction_rules $platform(rcx_rules)
source_hook 7_cts pre

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The SRAM clock pins leave the net before the tree is built, and are
# tapped from it afterwards ahead of the flops that take the read data.
# The early clock gives the read path its time and covers the hold
# time of the SRAM inputs.
set sram_clock_pins {}
if {[info exists sram_tap_master]} {
  foreach sram [insts_of_master $sram_tap_master] {
    set pin [$sram findITerm $sram_clock_pin]
    lappend sram_clock_pins [list $sram [$pin getNet]]
    $pin disconnect
  }
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The kit's fanout limit of 8 holds for clock nets too, so the leaf
# clusters take 8 sinks at most.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew_ns
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late rise arrival at a pin, at the slow corner; empty where the
# rising clock edge does not reach it
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return ""
  }
  return $late
}

# A net of the tree that reaches the clock port through buffers alone
proc buffered_from_port {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[input_port_of $net] eq $port} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![master_matches [$driver getInst] $::platform(buffers)]} {
      return 0
    }
    set net [net_of_pin [$driver getInst] A]
    if {$net eq ""} {
      return 0
    }
  }
  return 0
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Earliest clock arrival at the flops that take an SRAM's read data
proc capture_arrival {sram} {
  set arrivals {}
  foreach iterm [$sram getITerms] {
    if {![string match "$::sram_read_pins*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[[$inst getMaster] getName] in [dict values $::platform(scan_twins)]} {
        set arrival [rise_arrival [$inst getName]/[dict get $::platform(scan_pins) clock]]
        if {$arrival eq ""} {
          error "no rising clock at [$inst getName]"
        }
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "no flop takes the read data of [$sram getName]"
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# nearest net of the tree that reaches it the lead ahead of the flops
# behind its read data. The buffer and its wire are allowed for by a
# fixed delay and a delay per micron.
proc tap_sram_clock {sram port lead} {
  set target [expr {[capture_arrival $sram] - $lead}]
  set clock_pin [$sram findITerm $::sram_clock_pin]
  lassign [pin_center $clock_pin] x y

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
    if {$arrival eq ""} {
      continue
    }
    if {$arrival + $::sram_tap_delay_ns + $distance * $::sram_tap_wire_ns_per_um <= $target} {
      set best [list $distance $net $arrival]
    }
  }
  if {$best eq ""} {
    error "no tree net reaches [$sram getName] $lead ns ahead of its flops"
  }
  lassign $best distance net arrival

  # The buffer and its net get different names, since a netlist
  # cannot hold an instance and a wire of one name.
  set index  [instance_index $sram]
  set master [[ord::get_db] findMaster $::sram_tap_buffer]
  set buffer [odb::dbInst_create [block] $master sram_clock_buffer_$index]
  set tap    [new_net sram_clock_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap
  $clock_pin connect $tap
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return [list $sram $net $arrival $distance]
}

if {[llength $sram_clock_pins] > 0} {
  set taps {}
  foreach entry $sram_clock_pins {
    lassign $entry sram net
    lappend taps [tap_sram_clock $sram [input_port_of $net] $sram_clock_lead_ns]
  }

  # A tap adds its buffer and a wire of up to 600 um to a net of the
  # tree. Four taps once loaded the net of a leaf buffer of size 2 that
  # also fed a channel's clock gate, which slowed that buffer by 0.3 ns
  # and put the port registers behind the gate over their skew limit.
  # The driver of every tapped net is therefore given the tap driver's
  # size, if it is smaller.
  set strong [[ord::get_db] findMaster $sram_tap_driver]
  foreach entry $taps {
    set inst [[net_driver [lindex $entry 1]] getInst]
    if {[[$inst getMaster] getWidth] < [$strong getWidth]} {
      $inst swapMaster $strong
    }
  }

  # The buffers are legalized with the repairs below; the arrivals
  # here are those of their first places.
  estimate_parasitics -placement
  set lines [list [format "%-38s %-20s %8s %8s %8s %8s" sram tap_net tap_ns um sram_ns flops_ns]]
  foreach entry $taps {
    lassign $entry sram net arrival distance
    lappend lines [format "%-38s %-20s %8.3f %8.1f %8.3f %8.3f" [$sram getName] [$net getName] $arrival \
                     $distance [rise_arrival [$sram getName]/$sram_clock_pin] [capture_arrival $sram]]
  }
  set report [open $out_dir/reports/7_sram_clock.rpt w]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]
}

# ------------------------------------------------------------------
# Port budgets behind the tree
# ------------------------------------------------------------------

# The SDC is read again with the tree built, so that port delays count
# from the registers' mean clock arrival. The wire values that it brings
# along would replace the extraction rules, which the later stages
# estimate with, so the rules are set again for the repair below.
read_constraints
use_extraction_rules $platform(rcx_rules)
estimate_parasitics -placement
report_cts -out_file $out_dir/reports/7_cts.rpt

# ------------------------------------------------------------------
# Repair at the slow and fast corners
# ------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $cts_setup_margin_ns
repair_hold $hold_margin_ns
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

global_connect
check_supplies
estimate_parasitics -placement
report_clock_skew -digits 3 > $out_dir/reports/7_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $out_dir/reports/7_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out_dir/reports/7_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/7_cts_electrical.rpt

source_hook 7_cts post
report_stage 7_cts
save_stage 7_cts
