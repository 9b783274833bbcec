# ------------------------------------------------------------------
# sdc.tcl    Stand-alone constraints of one mode and corner
# ------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]
source [file join [file dirname [file normalize [info script]]] cell_libs.tcl]

set stage     $::env(FLOW_STAGE)
set mode      $::env(FLOW_MODE)
set corner    $::env(FLOW_CORNER)
set views_dir $::env(FLOW_VIEWS)
set target    $::env(FLOW_SDC_OUT)

set ::clock_tree_built 1
read_libraries $corner
read_db $out_dir/$stage.odb
read_spef $views_dir/${design_top}_$corner.spef

# ------------------------------------------------------------------
# Reference registers
# ------------------------------------------------------------------

# The constraints are read with one corner loaded, as sign-off reads
# them. Each clock's port budgets then count from the register nearest
# the mean clock arrival at this corner, which is named in the copy.
# Every corner gets a copy of its own, because a register chosen over
# all corners at once can lie well off the mean of one of them.
set ::WFC_MODE $mode
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set file [open $::env(FLOW_SDC)]
set text [read $file]
close $file

set references {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $text] {
  set words [at_mean_arrival $clock]
  if {[lsearch -exact $words -reference_pin] < 0} {
    error "no reference register for $clock: $words"
  }
  set pin [get_full_name [lindex $words end]]
  dict set references $clock $pin
  with_output_to_variable arrival [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $arrival -> early late]} {
    error "no $corner arrival of $clock at $pin"
  }
  puts [format "reference %s %s %s %s: arrival %.4f ns, mean %.4f ns" $mode $corner $clock $pin \
          [expr {($early + $late) / 2.0}] [mean_clock_arrival $clock]]
}
if {[dict size $references] == 0} {
  error "no port budget counts from the mean clock arrival in $::env(FLOW_SDC)"
}

# The registers named here must be those that the constraints took
# when they were read.
file mkdir $::env(FLOW_WORK)
write_sdc $::env(FLOW_WORK)/read_${mode}_$corner.sdc
set file [open $::env(FLOW_WORK)/read_${mode}_$corner.sdc]
set written [read $file]
close $file
set taken {}
foreach {line clock pin} [regexp -all -inline -line \
    {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
  dict set taken $clock $pin
}
if {[lsort -stride 2 $taken] ne [lsort -stride 2 $references]} {
  error "reference registers differ: the constraints took {$taken}, the copy names {$references}"
}

# ------------------------------------------------------------------
# Stand-alone copy
# ------------------------------------------------------------------

# The mode is fixed, the arrival procedures are no longer sourced,
# and each reference register is named by its clock pin.
set name [file tail $target]
if {![regsub {^(#\s*-+\n#\s*)\S+(\s+)([^\n]*?), modes func and shift\n} $text \
        "\\1$name\\2\\3, $mode at $corner\n" text]} {
  error "no banner naming both modes in $::env(FLOW_SDC)"
}
set lines [split $text "\n"]
set first [lsearch -regexp $lines {^# Mode from WFC_MODE}]
set last  [lsearch -exact -start [expr {max($first, 0)}] $lines "\}"]
if {$first < 0 || $last < 0 || [lsearch -regexp [lrange $lines $first $last] {^if \{\[info exists ::WFC_MODE\]\}}] < 0} {
  error "no mode selection found in $::env(FLOW_SDC)"
}
set text [join [lreplace $lines $first $last \
  "# Written by flow/handoff/sdc.tcl from $::env(FLOW_SDC) and the $stage layout" "set sdc_mode $mode"] "\n"]
if {![regsub {\nsource /opt/signoff/sdc\.tcl\n} $text \
        "\n# The clock trees are built.\nset_propagated_clock \[all_clocks\]\n\n# Registers nearest the mean clock arrival at the $corner corner\n" text]} {
  error "no source line of the clock arrival procedures in $::env(FLOW_SDC)"
}
dict for {clock pin} $references {
  set words "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  regsub -all "\\\[at_mean_arrival\\s+$clock\\\]" $text [string map {\\ \\\\ & \\&} $words] text
}
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival WFC_MODE} {
  if {[string first $word $text] >= 0} {
    error "the copy still names $word"
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "written $target"
