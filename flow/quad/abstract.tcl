# ------------------------------------------------------------------
# abstract.tcl    Partition abstract, timing view and SPEF of a corner
# ------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]

set ::clock_tree_built 1
read_libraries
read_db $out_dir/12_eco.odb

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The view is timed with the wires of its own corner, as sign-off
# times the partition.
set corner $::env(FLOW_CORNER)
write_corner_spef $corner $out_dir/${design_top}_$corner.spef
read_spef $out_dir/${design_top}_$corner.spef

# ------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------

# The view is written without the SDC's driving cells, which would
# count into every arc of it, and in a session of its own, because a
# second corner loaded beside it would give it the slow corner's
# clock-to-output times.
set source  [open $::env(FLOW_SDC)]
set written [open $out_dir/abstract_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $written $line
  }
}
close $source
close $written
read_sdc $out_dir/abstract_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design_top}_$corner $out_dir/${design_top}_$corner.lib

# ------------------------------------------------------------------
# Register clock arrival
# ------------------------------------------------------------------

# The view's clock tree paths run to the earliest and the latest sink,
# the SRAMs among them, so the top balances its tree against the mean
# arrival at the registers, which is written beside the view.
set clock_pin [dict get $platform(scan_pins) clock]
set flops     [concat [dict keys $platform(scan_twins)] [dict values $platform(scan_twins)]]
set arrivals  {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $flops} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 4 [$inst getName]/$clock_pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    lappend arrivals $late
  }
}
if {[llength $arrivals] == 0} {
  error "no register clock arrival found"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $out_dir/${design_top}_$corner.latency w]
puts $file [format "registers %d\nmean_ns %.4f\nmin_ns %.4f\nmax_ns %.4f" [llength $arrivals] $mean \
              [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $file
# The abstract's obstructions reach past the outline, over the ends of
# the north pins, and would leave the top's router no way into them.
# They are cut back to the outline before the view is handed on.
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
  write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef
  clip_obstructions $out_dir/$design_top.lef
}
