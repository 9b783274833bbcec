# ------------------------------------------------------------------
# repair.tcl    Electrical and setup repair after global placement
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] scan.tcl]

load_stage 4_place
estimate_parasitics -placement

# ------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------

# Every port gets a buffer of its own, so that no port's wire also
# loads a flop, a clock gate or a chain. Constant ports (the scan
# controls under case analysis) and the clock are left out. The scan
# enable gets its buffer tree here, from the fanout limit.
buffer_ports -inputs -outputs

# The port buffers skip an input that feeds the dont_touch clock gates
# (the load request, and the scan enable at the gates' test pins), so
# such an input gets its buffer here, with the gates freed for it. The
# clock is left to the tree.
set clocks [clock_ports]
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clocks} {
    continue
  }
  set held {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend held [$iterm getInst]
    }
  }
  if {[llength $held] == 0} {
    continue
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }

  # A bus bit's brackets would stand unescaped inside the buffer's name,
  # where the extraction cannot match it, so they become underscores.
  set base [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell $platform(buffer_cell) -net [$net getName] \
    -buffer_name ${base}_input -net_name ${base}_buffered
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

repair_design

# ------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------

# Clocks are still ideal, so hold waits for the clock tree.
repair_timing -setup -setup_margin $setup_margin_ns

report_stage 5_repair
save_stage 5_repair
