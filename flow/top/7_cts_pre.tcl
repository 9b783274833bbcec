# ------------------------------------------------------------------
# 7_cts_pre.tcl    Top clock tree set-up: partitions, banks, bus
# ------------------------------------------------------------------

source [file join $flow_dir top pass_through.tcl]

# ------------------------------------------------------------------
# Partition insertion delay
# ------------------------------------------------------------------

# The tree builder meets each partition clock pin early by the clock
# tree path of the partition's timing view, so that the flops inside
# line up with the top's own. The figures span the view's table of
# clock slews.
proc view_insertion_delay {lib} {
  set file [open $lib]
  set delays {}
  set within 0
  while {[gets $file line] >= 0} {
    if {[regexp {timing_type : (max|min)_clock_tree_path} $line]} {
      set within 2
    } elseif {$within > 0 && [regexp {values\("([-0-9., ]+)"\)} $line -> values]} {
      lappend delays {*}[split [string map {" " ""} $values] ,]
      incr within -1
    }
  }
  close $file
  if {[llength $delays] == 0} {
    error "$lib has no clock tree path"
  }
  return [list [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}

set lines [list [format "%-8s %10s %10s" corner min_ns max_ns]]
foreach corner {slow fast} {
  lassign [view_insertion_delay [lindex [block_libs $corner] 0]] low high
  lappend lines [format "%-8s %10.3f %10.3f" $corner $low $high]
}
set report [open $out_dir/reports/7_partition_latency.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# ------------------------------------------------------------------
# Bank clock gates
# ------------------------------------------------------------------

# Each bank's clock comes through its own clock gate. The gate leaves
# the tree here and is tapped from it afterwards, ahead of the flops
# that take the bank's read data.
set bank_gates {}
foreach bank [sort_by_index [insts_of_master $bank_master]] {
  set driver [net_driver [[$bank findITerm $sram_clock_pin] getNet]]
  if {$driver eq "" || ![dict exists $platform(clock_gates) [[[$driver getInst] getMaster] getName]]} {
    error "the clock of [$bank getName] comes from no clock gate"
  }
  set gate [$driver getInst]
  set pin  [$gate findITerm $bank_gate_pin]
  lappend bank_gates [list $bank $gate [$pin getNet]]
  $gate setDoNotTouch 0
  $pin disconnect
  $gate setDoNotTouch 1
}

# ------------------------------------------------------------------
# Pass-through groups
# ------------------------------------------------------------------

# The placer stops on a group of fixed cells, so the bus joins the
# groups of its channels only now.
puts "pass-through: [admit_pass_through] cells joined their channels"
