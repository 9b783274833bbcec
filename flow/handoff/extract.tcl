# ------------------------------------------------------------------
# extract.tcl    Parasitics of a routed level at each corner
# ------------------------------------------------------------------

source $::env(FLOW_PLATFORM)/platform.tcl

read_lef $platform(tech_lef)
read_lef $platform(cell_lef)
foreach lef [concat $platform(sram_lefs) $::env(FLOW_BLOCK_LEF)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# The layout is extracted as sign-off extracts it: vias at the cut
# resistances of the technology LEF and the kit's nominal rules.
set tech [[ord::get_db] getTech]
foreach {cut ohms} $platform(cut_ohms) {
  [$tech findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform(rcx_rules)

set nominal $::env(FLOW_VIEWS)/$::env(FLOW_DESIGN)_nominal.spef
write_spef $nominal

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Each corner scales the capacitance through the file's unit, so that
# a reader that takes the unit gets that corner's wires. The date goes,
# so that the same layout gives the same files.
set file [open $nominal]
set text [read $file]
close $file
if {![regsub {\n\*DATE "[^"\n]*"\n} $text "\n*DATE \"\"\n" text]} {
  error "no date line in $nominal"
}
foreach {corner scale} $platform(rc_scale) {
  set copy $text
  if {![regsub {\n\*C_UNIT 1 PF\n} $copy "\n*C_UNIT [format %g $scale] PF\n" copy]} {
    error "no capacitance unit of 1 pF in $nominal"
  }
  set file [open $::env(FLOW_VIEWS)/$::env(FLOW_DESIGN)_$corner.spef w]
  puts -nonewline $file $copy
  close $file
}
file delete $nominal
