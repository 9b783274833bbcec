# ------------------------------------------------------------------
# scan.tcl    Scan flop swap, clock tracing and chain stitching
# ------------------------------------------------------------------

proc master_matches {inst patterns} {
  set name [[$inst getMaster] getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc net_of_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

# The port that clocks a pin, through buffers, inverters and clock
# gates, as {port inversions}; empty where it comes from logic.
proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq ""} {
      return ""
    }
    set port [input_port_of $net]
    if {$port ne ""} {
      return [list $port $inversions]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $::platform(clock_gates) $master]} {
      set net [net_of_pin $inst [lindex [dict get $::platform(clock_gates) $master] 0]]
    } elseif {[master_matches $inst $::platform(buffers)]} {
      set net [net_of_pin $inst A]
    } elseif {[master_matches $inst $::platform(inverters)]} {
      incr inversions
      set net [net_of_pin $inst A]
    } else {
      return ""
    }
  }
  return ""
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# Buffers that synthesis put on data nets; those of a clock stay.
proc data_buffers {} {
  set clocks [clock_ports]
  set found {}
  foreach inst [[block] getInsts] {
    if {![master_matches $inst $::platform(buffers)] || [$inst isDoNotTouch]} {
      continue
    }
    set root [clock_root [net_of_pin $inst A]]
    if {$root ne "" && [lindex $root 0] in $clocks} {
      continue
    }
    lappend found [$inst getName]
  }
  return $found
}

proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------

# Each flop is rebuilt as its scan twin with the same name, place and
# nets, because the twin has two more pins than the flop.
proc swap_scan_flops {} {
  set count 0
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::platform(scan_twins) $master]} {
      continue
    }
    set twin [[ord::get_db] findMaster [dict get $::platform(scan_twins) $master]]
    if {$twin eq "NULL"} {
      error "no scan twin for $master"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set dont_touch [$inst isDoNotTouch]
    set status     [$inst getPlacementStatus]
    set orient     [$inst getOrient]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] $twin $name]
    dict for {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    if {$status ne "NONE"} {
      $scan setOrient $orient
      $scan setLocation $x $y
      $scan setPlacementStatus $status
    }
    if {$dont_touch} {
      $scan setDoNotTouch 1
    }
    incr count
  }
  return $count
}

proc scan_flops {} {
  set twins [dict values $::platform(scan_twins)]
  set flops {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $twins} {
      lappend flops $inst
    }
  }
  return $flops
}

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# Every clock gate keeps its cell and its test enable on the scan
# enable port, so shift reaches every register behind it.
proc handle_clock_gates {scan_enable} {
  set enable_net [port_net $scan_enable]
  set gates {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::platform(clock_gates) $master]} {
      continue
    }
    set test_pin [lindex [dict get $::platform(clock_gates) $master] 2]
    if {$test_pin eq ""} {
      error "clock gate [$inst getName] ($master) has no test enable"
    }
    set test [$inst findITerm $test_pin]
    if {[$test getNet] ne $enable_net} {
      puts "clock gate [$inst getName]: test enable moved to $scan_enable"
      $test disconnect
      $test connect $enable_net
    }
    $inst setDoNotTouch 1
    lappend gates $inst
  }
  return $gates
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# First stages of synchronizers, by register name
set synchronizer_first *sync_first*

# Flops of one clock are cut into vertical stripes of equal count, one
# a chain, and each stripe is walked in bands that turn at every end.
proc order_chains {flops count band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend keyed [list $x $y $flop]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set size  [expr {int(ceil(double([llength $keyed]) / $count))}]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set walked {}
    foreach entry [lrange $keyed [expr {$i * $size}] [expr {($i + 1) * $size - 1}]] {
      lassign $entry x y flop
      set band_index [expr {$y / $band}]
      lappend walked [list $band_index [expr {$band_index % 2 == 0 ? $x : -$x}] $flop]
    }
    set chain {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $walked]] {
      lappend chain [lindex $entry 2]
    }
    lappend chains $chain
  }
  return [pair_synchronizers $chains]
}

# The flop that the first stage of a synchronizer feeds
proc second_stage {flop} {
  set net [net_of_pin $flop [dict get $::platform(scan_pins) output]]
  if {$net eq ""} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq [dict get $::platform(scan_pins) functional]
        && [[$inst getMaster] getName] in [dict values $::platform(scan_twins)]} {
      return $inst
    }
  }
  return ""
}

# The first stage of a synchronizer may feed its second stage alone.
# So in every chain it is followed by that second stage, and a chain
# never ends on it.
proc pair_synchronizers {chains} {
  foreach first [concat {*}$chains] {
    if {![string match $::synchronizer_first [$first getName]]} {
      continue
    }
    set second [second_stage $first]
    if {$second eq ""} {
      error "no second stage follows [$first getName]"
    }
    set moved {}
    foreach chain $chains {
      set chain [lsearch -all -inline -not -exact $chain $second]
      set at [lsearch -exact $chain $first]
      if {$at >= 0} {
        set chain [linsert $chain [expr {$at + 1}] $second]
      }
      lappend moved $chain
    }
    set chains $moved
  }
  return $chains
}

proc output_net {flop pin} {
  set net [net_of_pin $flop $pin]
  if {$net eq ""} {
    set net [new_net "[$flop getName]_scan_$pin"]
    [$flop findITerm $pin] connect $net
  }
  return $net
}

proc is_tie {inst} {
  set ties [list [lindex $::platform(tie_high) 0] [lindex $::platform(tie_low) 0]]
  return [expr {[[$inst getMaster] getName] in $ties}]
}

proc is_constant {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[is_tie $inst]} {
      return 1
    }
    if {![master_matches $inst $::platform(buffers)]} {
      return 0
    }
    set net [net_of_pin $inst A]
    if {$net eq ""} {
      return 0
    }
  }
  return 0
}

# A net that nothing reads any more goes, with the cells that drove it.
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set driver [net_driver $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unread $input
  }
}

# The scan output port leaves its constant net, which synthesis drove
# from a tie cell, and gets a buffer from the last flop of its chain.
proc drive_scan_out {port source} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    if {![is_constant $old]} {
      error "$port is driven by logic, not by a constant"
    }
    $bterm disconnect
    remove_unread $old
  }

  # Logic may still read the constant that synthesis put on the port.
  # Its net then loses the port's name, which a netlist written from
  # the layout would join to the port and give two drivers.
  set stale [[block] findNet $port]
  if {$stale ne "NULL"} {
    $stale rename "[string map {[ _ ] {}} $port]_constant"
  }
  set target [new_net "[string map {[ _ ] {}} $port]_scan"]
  $bterm connect $target
  set master [[ord::get_db] findMaster $::platform(buffer_cell)]
  set buffer [odb::dbInst_create [block] $master "[string map {[ _ ] {}} $port]_buffer"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $target
  return $buffer
}

proc stitch_chains {chains_by_clock scan_enable band_um} {
  set data   [dict get $::platform(scan_pins) data]
  set enable [dict get $::platform(scan_pins) enable]
  set output [dict get $::platform(scan_pins) output]
  set clock  [dict get $::platform(scan_pins) clock]

  set by_clock [dict create]
  foreach flop [scan_flops] {
    set root [clock_root [net_of_pin $flop $clock]]
    if {$root eq ""} {
      error "flop [$flop getName] has no clock from a port"
    }
    lassign $root port inversions
    if {$inversions % 2} {
      error "flop [$flop getName] takes the falling edge of $port"
    }
    if {![dict exists $chains_by_clock $port]} {
      error "flop [$flop getName] is clocked by $port, which has no chain"
    }
    dict lappend by_clock $port $flop
  }

  set enable_net [port_net $scan_enable]
  set summary {}
  dict for {port bits} $chains_by_clock {
    if {![dict exists $by_clock $port]} {
      error "no flop is clocked by $port"
    }
    set chains [order_chains [dict get $by_clock $port] [llength $bits] [dbu $band_um]]
    foreach chain $chains bit $bits {
      set previous [port_net "scan_in\[$bit\]"]
      foreach flop $chain {
        set scan_data [$flop findITerm $data]
        $scan_data disconnect
        $scan_data connect $previous
        set scan_enable_pin [$flop findITerm $enable]
        $scan_enable_pin disconnect
        $scan_enable_pin connect $enable_net
        set previous [output_net $flop $output]
      }
      set buffer [drive_scan_out "scan_out\[$bit\]" $previous]
      lassign [[lindex $chain end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend summary [list $port $bit [llength $chain]]
    }
  }
  return $summary
}
