# ------------------------------------------------------------------
# netlist.tcl    Logic netlist and SRAM list for hand-off
# ------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]

set stage     $::env(FLOW_STAGE)
set views_dir $::env(FLOW_VIEWS)
file mkdir $views_dir

read_db $out_dir/$stage.odb

# ------------------------------------------------------------------
# Netlist without physical-only cells
# ------------------------------------------------------------------

# Fillers, decaps, taps, end caps and antenna diodes carry no logic.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_masters {}
set physical_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical_types} {
    dict incr physical_masters [$master getName]
    incr physical_count
  }
}
write_verilog -remove_cells [dict keys $physical_masters] $views_dir/$design_top.v
puts [format "netlist: %d instances, %d physical-only left out (%s)" [llength [[block] getInsts]] \
        $physical_count [join [lsort [dict keys $physical_masters]] ", "]]

# ------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------

# Kit macros placed here, and those inside blocks whose own list lies
# beside their view
set placed  [dict create]
set inside  [dict create]
set kit_srams {}
foreach lef $platform(sram_lefs) {
  lappend kit_srams [file rootname [file tail $lef]]
}
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $kit_srams} {
    dict incr placed $name
  } elseif {[[$inst getMaster] isBlock]} {
    set list [file join [file dirname [lindex [block_views LIB] 0]] ${name}_srams.txt]
    if {![file exists $list]} {
      error "no SRAM list $list of block $name"
    }
    set file [open $list]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s} $line -> sram own within]} {
        dict incr inside $sram [expr {$own + $within}]
      }
    }
    close $file
  }
}

set file [open $views_dir/${design_top}_srams.txt w]
puts $file "# SRAM macros of $design_top, library sg13g2_sram of the IHP SG13G2 kit"
puts $file "# Views of each macro in the kit: cdl, gds, lef, verilog, and lib at the corners below."
puts $file [format "# %-34s %6s %6s  %s" macro placed inside liberty]
foreach sram [lsort [dict keys [dict merge $placed $inside]]] {
  set corners {}
  foreach corner {slow typ fast} {
    foreach lib $platform(lib,$corner) {
      if {[string match ${sram}_* [file tail $lib]]} {
        lappend corners [file rootname [file tail $lib]]
      }
    }
  }
  set own    [expr {[dict exists $placed $sram] ? [dict get $placed $sram] : 0}]
  set within [expr {[dict exists $inside $sram] ? [dict get $inside $sram] : 0}]
  puts $file [format "%-36s %6d %6d  %s" $sram $own $within [join $corners " "]]
}
close $file
