# ------------------------------------------------------------------
# abstract.tcl    Top abstract for hand-off
# ------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]

set stage     $::env(FLOW_STAGE)
set views_dir $::env(FLOW_VIEWS)
file mkdir $views_dir

read_db $out_dir/$stage.odb

# ------------------------------------------------------------------
# Abstract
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

write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
clip_obstructions $views_dir/$design_top.lef
