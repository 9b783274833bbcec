# ------------------------------------------------------------------
# 12_eco.tcl    Electrical and timing repair on the routed layout
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] scan.tcl]

set ::clock_tree_built 1
load_stage 11_final {slow fast}
use_extraction_rules $platform(rcx_rules)
source_hook 12_eco pre

# ------------------------------------------------------------------
# Before
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $platform(rcx_rules) -for_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out_dir/reports/12_eco_before_electrical.rpt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 3 \
    > $out_dir/reports/12_eco_before_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 3 \
    > $out_dir/reports/12_eco_before_hold_$corner.rpt
}
report_stage 12_eco_before extracted

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that a step added, resized and removed, kept for the report
proc count_changes {step} {
  set after   [cell_masters]
  set added   0
  set resized 0
  set removed 0
  dict for {name master} $after {
    if {![dict exists $::step_masters $name]} {
      incr added
    } elseif {[dict get $::step_masters $name] ne $master} {
      incr resized
    }
  }
  dict for {name master} $::step_masters {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  lappend ::changes $step [list $added $resized $removed]
  set ::step_masters $after
}

remove_fillers
set masters [cell_masters]
set step_masters $masters
set changes {}

# Every driver is held under its limits by the margins of the level's
# settings, which cover the sign-off extraction's higher wire values.
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin_pct -slew_margin $eco_slew_margin_pct
count_changes "design repair"

repair_timing -setup -setup_margin $eco_setup_margin_ns
count_changes "setup repair"

# Hold is repaired only where detailed routing took an endpoint under
# the margin that the clock tree and global route stages met.
repair_hold $hold_margin_ns
count_changes "hold repair"

# Timing repair can take the buffer at an input port out to speed a
# path, which leaves the port's wire on logic. Such a port gets a buffer
# of its own again.
proc has_output {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

set clocks [clock_ports]
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clocks} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![master_matches $inst $platform(buffers)] && [has_output $inst]} {
      set logic 1
    }
  }
  if {$logic} {
    puts "eco: input [$bterm getName] buffered again"
    # A bus bit's brackets in an instance name break the DEF and SPEF names.
    set base [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -buffer_cell $platform(buffer_cell) -net [$net getName] \
      -buffer_name ${base}_eco_input -net_name ${base}_eco_buffered
  }
}
count_changes "port buffers"

# ------------------------------------------------------------------
# Legalize new and resized cells only
# ------------------------------------------------------------------

set changed {}
set held {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco: [llength $changed] new or resized cells"

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, resized or moved are routed again.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: wires of $rerouted nets removed"

# Nets that the repairs took the wires off, and new nets, are routed
# again with the rest.
set unrouted 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}

# Change counts
set lines [list [format "%-16s %8s %8s %8s" step added resized removed]]
foreach {step counts} $changes {
  lappend lines [format "%-16s %8d %8d %8d" $step {*}$counts]
}
lappend lines [format "%-16s %8d" "cells legalized" [llength $changed]]
lappend lines [format "%-16s %8d" "nets rerouted" $unrouted]
set report [open $out_dir/reports/12_eco_changes.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

global_route -end_incremental -congestion_report_file $out_dir/reports/12_eco_congestion.rpt
detailed_route -output_drc $out_dir/reports/12_eco_drc.rpt -verbose 1

# ------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------

filler_placement $platform(fill_cells)
global_connect
check_supplies
check_placement -verbose
set antennas [check_antennas -report_file $out_dir/reports/12_eco_antennas.rpt]
puts "antenna violations: $antennas"
report_wiring
detailed_route -check_only -output_drc $out_dir/reports/12_eco_final_drc.rpt

save_stage 12_eco
write_verilog $out_dir/12_eco.v

# ------------------------------------------------------------------
# After
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $platform(rcx_rules) -for_timing
write_spef $out_dir/12_eco.spef
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 3 \
    > $out_dir/reports/12_eco_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 3 \
    > $out_dir/reports/12_eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out_dir/reports/12_eco_electrical.rpt
report_design_area

source_hook 12_eco post
report_stage 12_eco extracted
