# ------------------------------------------------------------------
# setup.tcl    Views, stage files and queries shared by the stages
# ------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level    $::env(FLOW_LEVEL)
set out_dir  $::env(FLOW_OUT)

source $::env(FLOW_PLATFORM)/platform.tcl
source $flow_dir/$level/settings.tcl

# Steps that only some routers have. The make include names a file of
# that router's own commands, which replaces these.
proc use_extraction_rules {rules} {
  puts "extraction rules: estimates keep their own values"
}

proc report_wiring {} {
  puts "wiring check: not available in this router"
}

proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
  source $::env(FLOW_TOOL_HOOKS)
}
set_thread_count $::env(FLOW_THREADS)
file mkdir $out_dir/reports

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# Hardened blocks of a lower level come in through FLOW_BLOCK_LEF and
# FLOW_BLOCK_LIB, which are empty for the partition.
proc block_views {kind} {
  if {[info exists ::env(FLOW_BLOCK_$kind)]} {
    return $::env(FLOW_BLOCK_$kind)
  }
  return {}
}

# A block's mean register clock arrival, from the file beside its view
proc block_latency {lib} {
  set file [open [regsub {\.lib$} $lib .latency]]
  set text [read $file]
  close $file
  if {![regexp {mean_ns\s+(-?[0-9.]+)} $text -> mean]} {
    error "no mean arrival beside $lib"
  }
  return $mean
}

# A block's view of another corner lies beside its slow view, with the
# corner's name in place of slow.
proc block_libs {corner} {
  set libs {}
  foreach lib [block_views LIB] {
    if {$corner ne "slow"} {
      regsub {_slow\.lib$} $lib "_$corner.lib" lib
    }
    if {![file exists $lib]} {
      error "no $corner timing view $lib"
    }
    lappend libs $lib
  }
  return $libs
}

# Timing is at the slow corner unless FLOW_CORNER names another one.
# With a list of corners, each gets its own libraries in one session.
proc read_libraries {{corners {}}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat $::platform(lib,$corner) [block_libs $corner]] {
        read_liberty -corner $corner $lib
      }
    }
    return
  }
  set corner slow
  if {[llength $corners] == 1} {
    set corner $corners
  } elseif {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
  }
  foreach lib [concat $::platform(lib,$corner) [block_libs $corner]] {
    read_liberty $lib
  }
}

proc read_netlist {} {
  read_lef -tech -library $::platform(tech_lef)
  read_lef -library $::platform(cell_lef)
  foreach lef [concat $::platform(sram_lefs) [block_views LEF]] {
    read_lef -library $lef
  }
  read_libraries
  read_verilog $::env(FLOW_NETLIST)
  link_design $::design_top
}

# Behind the clock tree the port budgets count from the tree's mean
# arrival, which the SDC finds once clock_tree_built is set.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform(wire_rc)
  set_dont_use $::platform(dont_use)
}

proc load_stage {name {corners {}}} {
  read_libraries $corners
  read_db $::out_dir/$name.odb
  read_constraints
  set_routing_layers -signal $::min_route_layer-$::max_route_layer
}

# Parasitics of one corner, extracted as sign-off extracts them: vias
# at the cut resistances of the technology LEF, the kit's nominal rules,
# and the capacitance scaled to the corner through the file's unit. The
# timer takes them only once the file is read back.
proc write_corner_spef {corner spef} {
  set tech [[ord::get_db] getTech]
  foreach {cut ohms} $::platform(cut_ohms) {
    [$tech findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::platform(rcx_rules)
  write_spef $spef

  set file [open $spef]
  set text [read $file]
  close $file
  set scale [format %g [dict get $::platform(rc_scale) $corner]]
  if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
    error "no capacitance unit of 1 pF in $spef"
  }
  set file [open $spef w]
  puts -nonewline $file $text
  close $file
}

# Level hooks: flow/<level>/<stage>_pre.tcl and _post.tcl, where present
proc source_hook {stage when} {
  set hook [file join $::flow_dir $::level ${stage}_$when.tcl]
  if {[file exists $hook]} {
    puts "hook: $hook"
    uplevel #0 [list source $hook]
  }
}

proc save_stage {name} {
  write_db  $::out_dir/$name.odb
  write_def $::out_dir/$name.def
}

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {int(round($microns * [[block] getDbUnitsPerMicron]))}]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Channel or partition number of a macro, taken from the first number
# in its instance path (u_ch2/u_ram/u_mem, u_quad3).
proc instance_index {inst} {
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    error "no index in the instance name [$inst getName]"
  }
  return $index
}

proc sort_by_index {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [instance_index $inst] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc require_count {insts count what} {
  if {[llength $insts] != $count} {
    error "expected $count $what, found [llength $insts]"
  }
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

# Fillers do not count, since utilization is that of the logic.
proc std_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![master_is_fill $master]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc master_is_fill {master} {
  foreach pattern $::platform(fill_cells) {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Port names of the buses, each bus in bit order.
proc bus_bits {buses} {
  set bits {}
  foreach bus $buses {
    set keyed {}
    foreach port [get_ports -quiet $bus*] {
      set name [get_name $port]
      if {![regexp {\[(\d+)\]$} $name -> index]} {
        set index 0
      }
      lappend keyed [list $index $name]
    }
    foreach pair [lsort -integer -index 0 $keyed] {
      lappend bits [lindex $pair 1]
    }
  }
  return $bits
}

proc bit_of {port} {
  if {[regexp {\[(\d+)\]$} $port -> index]} {
    return $index
  }
  return 0
}

# Spare cells are named spare_<region>_<group>_<kind><number>.
set spare_pattern {^spare_([a-z]+[0-9]*)_([0-9]+)_([a-z]+)[0-9]+$}

proc spare_cells {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[regexp $::spare_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# ------------------------------------------------------------------
# Stage checks
# ------------------------------------------------------------------

# Every supply pin of every cell and macro sits on a supply net. Before
# legalization the cells are not on the rails yet, so the grid itself is
# checked only with -grid.
proc check_supplies {{grid -grid}} {
  set open {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are not connected, first [lindex $open 0]"
  }
  if {$grid eq "-grid"} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

# Every macro is fixed inside the core, on the manufacturing grid and
# clear of every other macro.
proc check_macros {} {
  set grid  [[ord::get_db] getTech]
  set step  [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
  set core  [[block] getCoreArea]
  set boxes {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name reaches outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $step || $y % $step} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every endpoint is timed and every register has a clock. Spare flops
# are the one exception: their clock pins are tied low, which the timer
# still lists as unclocked, so those pins alone are left out.
proc check_constraints {} {
  set options {-verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
  with_output_to_variable text "set ::constraints_passed \[check_setup $options\]"
  set passed $::constraints_passed
  set heading ""
  set faults {}
  set excused 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      if {![string match "*unclocked register/latch pins*" $heading]} {
        lappend faults $line
      }
      continue
    }
    set pin [string trim $line]
    if {$heading ne "" && [string match "*unclocked register/latch pins*" $heading] && [tied_spare_clock $pin]} {
      incr excused
    } else {
      lappend faults $line
    }
  }
  if {!$passed && ([llength $faults] > 0 || $excused == 0)} {
    puts $text
    error "the constraints leave endpoints untimed or registers unclocked"
  }
  if {$excused > 0} {
    puts "constraints: $excused spare flop clock pins tied low"
  }
}

# A spare flop's clock pin on a net that a tie-low cell drives
proc tied_spare_clock {pin} {
  if {![regexp {^(.*)/([^/]+)$} $pin -> name pin_name]} {
    return 0
  }
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || ![regexp $::spare_pattern $name]} {
    return 0
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq [lindex $::platform(tie_low) 0]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Every spare cell with its place, and the groups of each region
proc report_spares {file} {
  set lines [list [format "%-32s %-16s %10s %10s %s" name master x_um y_um region]]
  set groups [dict create]
  set keyed {}
  foreach inst [spare_cells] {
    regexp $::spare_pattern [$inst getName] -> region group kind
    lassign [$inst getLocation] x y
    lappend keyed [list $region [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
    dict set groups $region $group 1
  }
  foreach entry [lsort -index 1 $keyed] {
    lassign $entry region name master x y
    lappend lines [format "%-32s %-16s %10.2f %10.2f %s" $name $master $x $y $region]
  }
  lappend lines ""
  lappend lines [format "%-16s %s" region groups]
  dict for {region members} $groups {
    lappend lines [format "%-16s %d" $region [dict size $members]]
  }
  lappend lines [format "%-16s %d" cells [llength $keyed]]

  set report [open $file w]
  puts $report [join $lines "\n"]
  close $report
  puts [join [lrange $lines [expr {[llength $keyed] + 1}] end] "\n"]
}

# Endpoints whose hold slack at one corner is under the margin
proc hold_ends_under {margin scene} {
  with_output_to_variable text [list report_checks -scenes $scene -path_delay min -slack_max $margin \
    -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4]
  set count 0
  foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $text] {
    if {$slack < $margin} {
      incr count
    }
  }
  return $count
}

# Area, utilization and, once cells have places, setup slack at the
# slow corner with placement parasitics. A routed stage names its own
# parasitics (global_routing, or extracted once they are read), and
# behind the tree hold is reported too, worst over the corners, with the
# endpoints under the hold margin at each corner.
proc report_stage {name {timed 1}} {
  set core      [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set macros    0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set cells [std_cell_area]

  set lines {}
  lappend lines [format "%-24s %s"   stage             $name]
  lappend lines [format "%-24s %d"   instances         [llength [[block] getInsts]]]
  lappend lines [format "%-24s %.1f" std_cell_area_um2 $cells]
  lappend lines [format "%-24s %.1f" macro_area_um2    $macros]
  lappend lines [format "%-24s %.1f" core_area_um2     $core_area]
  lappend lines [format "%-24s %.2f" utilization_pct   [expr {100.0 * $cells / ($core_area - $macros)}]]
  if {$timed ne "0"} {
    if {$timed eq "1"} {
      estimate_parasitics -placement
    } elseif {$timed eq "global_routing"} {
      estimate_parasitics -global_routing
    }
    lappend lines [format "%-24s %s" wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]]
    lappend lines [format "%-24s %s" tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      lappend lines [format "%-24s %s" hold_wns_ns [sta::format_time [sta::worst_slack_cmd min] 3]]
      lappend lines [format "%-24s %s" hold_tns_ns [sta::format_time [sta::total_negative_slack_cmd min] 3]]
      foreach scene [lmap scene [sta::scenes] {$scene name}] {
        lappend lines [format "%-24s %d" hold_under_margin_$scene [hold_ends_under $::hold_margin_ns $scene]]
      }
    }
  }

  set report [open $::out_dir/reports/$name.rpt w]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]
}
