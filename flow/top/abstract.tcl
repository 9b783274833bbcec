# ------------------------------------------------------------------
# abstract.tcl    Top abstract, timing view and SPEF of a corner
# ------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]

set stage     $::env(FLOW_STAGE)
set corner    $::env(FLOW_CORNER)
set views_dir $::env(FLOW_VIEWS)
set work_dir  $::env(FLOW_WORK)
file mkdir $views_dir $work_dir

set ::clock_tree_built 1
read_libraries
read_db $out_dir/$stage.odb

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

write_corner_spef $corner $views_dir/${design_top}_$corner.spef
read_spef $views_dir/${design_top}_$corner.spef

# ------------------------------------------------------------------
# Constraints of the view
# ------------------------------------------------------------------

# The driving cells would count into every arc of the view, as in the
# partition's. The case analysis on scan_en and scan_mode goes too, so
# that the view keeps the arcs of the scan and reset-bypass pins, which
# a chip needs for its own shift mode.
set source  [open $::env(FLOW_SDC)]
set written [open $work_dir/abstract_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    puts $written $line
  }
}
close $source
close $written
read_sdc $work_dir/abstract_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design_top}_$corner $views_dir/${design_top}_$corner.lib

# ------------------------------------------------------------------
# Register clock arrival
# ------------------------------------------------------------------

# Mean, earliest and latest arrival of each clock at the registers,
# the partitions' own registers left out
set clock_pin [dict get $platform(scan_pins) clock]
set flops     [concat [dict keys $platform(scan_twins)] [dict values $platform(scan_twins)]]
set arrivals  [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $flops} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 4 [$inst getName]/$clock_pin]
  if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    dict lappend arrivals $clock $late
  }
}
foreach clock {clk pclk} {
  if {![dict exists $arrivals $clock]} {
    error "no register clock arrival found for $clock"
  }
}

set file [open $views_dir/${design_top}_$corner.latency w]
dict for {clock times} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $file [format "clock %s\nregisters %d\nmean_ns %.4f\nmin_ns %.4f\nmax_ns %.4f" $clock [llength $times] \
                $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $file

# ------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------

# The obstructions are cut back to the outline, as in the partition's
# view, so that nothing of the view reaches past the die.
proc clip_obstructions {lef} {
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set within 0
  set clipped {}
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^\s*OBS\M} $line]} {
      set within 1
    } elseif {$within && [regexp {^\s*END\s*$} $line]} {
      set within 0
    } elseif {$within && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $line -> head x0 y0 x1 y1 tail]} {
      lassign $size width height
      set line "$head[expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]$tail"
    }
    lappend clipped $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $clipped "\n"]
  close $file
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
  clip_obstructions $views_dir/$design_top.lef
}
