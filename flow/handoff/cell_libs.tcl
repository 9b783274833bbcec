# ------------------------------------------------------------------
# cell_libs.tcl    Cell Liberty of the hand-off sessions
# ------------------------------------------------------------------

# Sign-off times the cells with the open flow's copy of the kit's
# Liberty, whose pin capacitances are single values, where the kit's own
# later revision gives ranges. The views are written with that copy,
# so that they time as sign-off does.
if {![info exists ::env(FLOW_CELL_LIBS)] || $::env(FLOW_CELL_LIBS) eq ""} {
  error "FLOW_CELL_LIBS names no folder of cell Liberty files"
}
foreach corner {slow typ fast} {
  set libs  $platform(lib,$corner)
  set cells [file join $::env(FLOW_CELL_LIBS) [file tail [lindex $libs 0]]]
  if {![file exists $cells]} {
    error "no cell Liberty $cells"
  }
  set platform(lib,$corner) [lreplace $libs 0 0 $cells]
}
