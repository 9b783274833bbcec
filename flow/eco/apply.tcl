# ------------------------------------------------------------------
# apply.tcl    Logic patch on the routed top, placed and routed
# ------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]

set stage $::env(FLOW_ECO_STAGE)
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(FLOW_START)
read_constraints
use_extraction_rules $platform(rcx_rules)

# One line a new cell (cell NAME MASTER PIN NET ...) or a changed
# register input (connect CELL PIN NET)
set patch_cells {}
set patch_connections {}
set file [open $::env(FLOW_PATCH)]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    cell    { lappend patch_cells [lrange $line 1 end] }
    connect { lappend patch_connections [lrange $line 1 end] }
    default { error "unreadable patch line: $line" }
  }
}
close $file

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------

# Every cell's master and place but the fill's, against which the report
# counts the cells that the stage added, removed, resized or moved
proc cell_places {} {
  set places [dict create]
  foreach inst [[block] getInsts] {
    if {![master_is_fill [$inst getMaster]]} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $places
}

set start_places [cell_places]

extract_parasitics -ext_model_file $platform(rcx_rules) -for_timing
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 3 -digits 3 \
    > $out_dir/reports/${stage}_before_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 3 -digits 3 \
    > $out_dir/reports/${stage}_before_hold_$corner.rpt
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------

set touched_nets {}

proc patch_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    if {![string match "$::eco_prefix*" $name]} {
      error "the database has no net $name"
    }
    set net [odb::dbNet_create [block] $name]
  }
  lappend ::touched_nets [$net getName]
  return $net
}

set eco_prefix $::env(FLOW_ECO_PREFIX)
set new_insts {}
foreach cell $patch_cells {
  set pins [lassign $cell cell_name master_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create [block] $master $cell_name]
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect [patch_net $name]
  }
  lappend new_insts $inst
}

# The changed registers take their data from the patch. The nets that
# they left, and the logic that fed only them, are swept below.
set left_nets {}
foreach connection $patch_connections {
  lassign $connection cell_name pin net_name
  set inst [[block] findInst $cell_name]
  if {$inst eq "NULL"} {
    error "the database has no cell $cell_name"
  }
  set iterm [$inst findITerm $pin]
  set old   [$iterm getNet]
  if {$old ne "NULL"} {
    lappend left_nets [$old getName]
    lappend touched_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect [patch_net $net_name]
}

# ------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------

# A cell whose every output drives nothing is removed, and so in turn
# are the cells that fed only it. Registers, clock gates, macros and
# the partitions are never removed.
proc net_is_read {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GATE}} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [net_is_read $net]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed_logic {}
set queue $left_nets
while {[llength $queue] > 0} {
  set name  [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net   [[block] findNet $name]
  if {$net eq "NULL" || [net_is_read $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![removable $inst]} {
      continue
    }
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {[$input isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
        lappend queue [$input_net getName]
        lappend touched_nets [$input_net getName]
      }
    }
    lappend removed_logic [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $patch_cells] cells added, [llength $removed_logic] removed: $removed_logic"

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Each new cell starts at the middle of the cells that it connects to,
# and the legalizer moves it into the nearest free sites. Every other
# cell is locked.
proc connected_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer getPlacementStatus] ni {NONE UNPLACED}} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set pending $new_insts
for {set round 0} {$round < 4 && [llength $pending] > 0} {incr round} {
  set later {}
  foreach inst $pending {
    set centre [connected_centre $inst]
    if {$centre eq ""} {
      lappend later $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set pending $later
}
if {[llength $pending] > 0} {
  error "no place found for [lmap inst $pending { $inst getName }]"
}

# Drivers are held under their limits with the margins of the ECO
# stage, and hold is repaired only where an endpoint lies under the
# margin. The frozen layout met both everywhere.
set held {}
foreach inst [[block] getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
repair_design -cap_margin $eco_cap_margin_pct -slew_margin $eco_slew_margin_pct
repair_hold $hold_margin_ns
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# The wires of every net whose pins changed are taken off and routed
# again with the new nets. The router may move the wires of neighbouring
# nets to make way.
set after_places [cell_places]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne [dict get $after_places $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched_nets [$net getName]
      }
    }
  }
}
set rerouted {}
foreach name [lsort -unique $touched_nets] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}

global_route -end_incremental -congestion_report_file $out_dir/reports/${stage}_congestion.rpt
detailed_route -output_drc $out_dir/reports/${stage}_drc.rpt -verbose 1

# Rerouted nets can break the antenna rules again.
for {set round 0} {$round < 3} {incr round} {
  set antennas [check_antennas -report_file $out_dir/reports/${stage}_antennas_$round.rpt]
  puts "eco: antenna violations after round $round: $antennas"
  if {$antennas == 0} {
    break
  }
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_placement
  detailed_route -output_drc $out_dir/reports/${stage}_drc.rpt -verbose 1
}

# ------------------------------------------------------------------
# Fill, checks and report
# ------------------------------------------------------------------

filler_placement $platform(fill_cells)
global_connect
check_supplies
check_placement -verbose
set antennas [check_antennas -report_file $out_dir/reports/${stage}_antennas.rpt]
puts "antenna violations: $antennas"
report_wiring
detailed_route -check_only -output_drc $out_dir/reports/${stage}_final_drc.rpt

save_stage $stage
write_verilog $out_dir/$stage.v

# Cells added, removed, resized and moved against the start, and the
# nets whose wires the stage took off
set end_places [cell_places]
set changes [dict create added {} removed {} resized {} moved {}]
dict for {name place} $end_places {
  if {![dict exists $start_places $name]} {
    dict lappend changes added $name
  } elseif {[lindex [dict get $start_places $name] 0] ne [lindex $place 0]} {
    dict lappend changes resized $name
  } elseif {[lrange [dict get $start_places $name] 1 2] ne [lrange $place 1 2]} {
    dict lappend changes moved $name
  }
}
dict for {name place} $start_places {
  if {![dict exists $end_places $name]} {
    dict lappend changes removed $name
  }
}
dict set changes rerouted $rerouted
set report [open $out_dir/reports/${stage}_changes.rpt w]
dict for {what names} $changes {
  puts $report [format "%-10s %6d  %s" $what [llength $names] [lsort $names]]
}
close $report

extract_parasitics -ext_model_file $platform(rcx_rules) -for_timing
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 3 -digits 3 \
    > $out_dir/reports/${stage}_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 3 -digits 3 \
    > $out_dir/reports/${stage}_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/${stage}_electrical.rpt
report_stage $stage extracted
