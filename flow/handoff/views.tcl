# ------------------------------------------------------------------
# views.tcl    Timing view and clock arrival of one mode and corner
# ------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]
source [file join [file dirname [file normalize [info script]]] cell_libs.tcl]

set stage     $::env(FLOW_STAGE)
set mode      $::env(FLOW_MODE)
set corner    $::env(FLOW_CORNER)
set views_dir $::env(FLOW_VIEWS)
set work_dir  $::env(FLOW_WORK)
file mkdir $views_dir $work_dir

set ::clock_tree_built 1
read_libraries
read_db $out_dir/$stage.odb
read_spef $views_dir/${design_top}_$corner.spef

# ------------------------------------------------------------------
# Constraints of the view
# ------------------------------------------------------------------

# The driving cells would count into every arc of the view, so they are
# left out here and applied once the view is written. In mode func the
# case analysis on scan_en and scan_mode goes too, so that the view
# keeps their arcs: the chip times scan_en into the block in both modes.
#
# The bounds between clk and pclk apply only between registers of the
# two clocks inside the block, which no arc of a view holds, and no port
# of the block has a path from one clock to the other. They are left
# out, so that the writer meets no exception with -to or -through, which
# it cannot represent. Every other exception starts at a port.
set ::WFC_MODE $mode
set source   [open $::env(FLOW_SDC)]
set written  [open $work_dir/view_${mode}_$corner.sdc w]
set dropped  {}
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    lappend dropped $line
  } elseif {$mode eq "func" && [regexp {^\s*set_case_analysis\M} $line]} {
    continue
  } elseif {[regexp {^\s*set_(max_delay|min_delay|false_path|multicycle_path)\M.*-from \[get_clocks \w+\] -to \[get_clocks \w+\]\s*$} $line]} {
    continue
  } elseif {[regexp {^\s*set_(max_delay|min_delay|false_path|multicycle_path)\M.*\s-(to|through|rise_to|fall_to)\s} $line]} {
    error "the view cannot represent this exception: $line"
  } else {
    puts $written $line
  }
}
close $source
close $written
if {[llength $dropped] == 0} {
  error "no driving cell in $::env(FLOW_SDC)"
}
read_sdc $work_dir/view_${mode}_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design_top}_${mode}_$corner $views_dir/${design_top}_${mode}_$corner.lib

# ------------------------------------------------------------------
# Register clock arrival
# ------------------------------------------------------------------

# With the constraints' driving cell on the clock pins, each register's
# arrival midway between early and late is the one that the port
# budgets count from. Macros, memories and clock gates are no registers
# of the tree, and a partition is a macro at the top. One file serves
# both modes.
if {$mode eq "func"} {
  foreach line $dropped {
    eval $line
  }

  set file [open $views_dir/${design_top}_$corner.latency w]
  foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
    set head    "($clock ^) r "
    set middles {}
    set earlies {}
    set lates   {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        continue
      }
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
        continue
      }
      with_output_to_variable text [list report_arrival -digits 6 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin]"
      }
      lappend earlies $early
      lappend lates   $late
      lappend middles [expr {($early + $late) / 2.0}]
    }
    if {[llength $middles] == 0} {
      error "no register clock arrival found for $clock"
    }
    set count [llength $middles]
    puts $file [format "clock %s\nregisters %d\nmean_ns %.4f\nmin_ns %.4f\nmax_ns %.4f\nearly_mean_ns %.4f\nlate_mean_ns %.4f" \
                  $clock $count [expr {[tcl::mathop::+ {*}$middles] / $count}] \
                  [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
                  [expr {[tcl::mathop::+ {*}$earlies] / $count}] [expr {[tcl::mathop::+ {*}$lates] / $count}]]
  }
  close $file
}
