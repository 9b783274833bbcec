# ------------------------------------------------------------------
# pass_through.tcl    Channel rows, port buffers and pass-through groups
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------

# The free span of the row at height y within from..to, less the hard
# blockages that reach into it from either side, with its orientation.
# Empty where the span has no row.
proc free_span {y from to} {
  set low  [dbu $y]
  set high [expr {$low + [dbu $::row_height]}]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $low || [$box xMax] <= [dbu $from] || [$box xMin] >= [dbu $to]} {
      continue
    }
    set x0 [expr {max([dbu $from], [$box xMin])}]
    set x1 [expr {min([dbu $to], [$box xMax])}]
    foreach blockage [[block] getBlockages] {
      if {[$blockage isSoft]} {
        continue
      }
      set cut [$blockage getBBox]
      if {[$cut yMax] <= $low || [$cut yMin] >= $high || [$cut xMax] <= $x0 || [$cut xMin] >= $x1} {
        continue
      }
      if {[$cut xMin] <= $x0} {
        set x0 [$cut xMax]
      } else {
        set x1 [$cut xMin]
      }
    }
    if {$x1 > $x0} {
      return [list [microns $x0] [microns $x1] [$row getOrient]]
    }
  }
  return {}
}

# Width of a cell once the scan swap has made a flop its twin
proc placed_width {inst} {
  set width [[$inst getMaster] getWidth]
  set master [[$inst getMaster] getName]
  if {[dict exists $::platform(scan_twins) $master]} {
    set width [expr {max($width, [[[ord::get_db] findMaster [dict get $::platform(scan_twins) $master]] getWidth])}]
  }
  return [microns $width]
}

# Places the cells in order, left to right, in the rows from first_row
# on (step is plus or minus one row height), and fixes them.
proc pack_cells {cells from to first_row step} {
  set y $first_row
  set span [free_span $y $from $to]
  set x [lindex $span 0]
  foreach cell $cells {
    set width [placed_width $cell]
    for {set tries 0} {$span eq "" || [snap_up $x $::site_width] + $width > [lindex $span 1] + 1e-6} {incr tries} {
      if {$tries > 200} {
        error "no room for [$cell getName] in $from-$to um"
      }
      set y    [expr {$y + $step}]
      set span [free_span $y $from $to]
      set x    [lindex $span 0]
    }
    set x [snap_up $x $::site_width]
    $cell setOrient [lindex $span 2]
    $cell setLocation [dbu $x] [dbu $y]
    $cell setPlacementStatus FIRM
    set x [expr {$x + $width}]
  }
  return $y
}

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

proc port_name_of {port} {
  return [string map {[ _ ] {}} $port]
}

# A buffer between the port and its net. Returns the buffer.
proc buffer_port {port cell} {
  set bterm [[block] findBTerm $port]
  set net   [$bterm getNet]
  set name  [port_name_of $port]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create [block] $master "${name}_port_buffer"]

  # The port keeps its own net and the cells move to a new one, because a
  # net left behind with the port's name is joined to the port again in a
  # netlist written from the DEF.
  if {[$bterm getIoType] eq "INPUT"} {
    set inner [new_net "${name}_port"]
  } else {
    set inner [new_net "${name}_core"]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  return $buffer
}

proc has_port_buffer {net} {
  set iterms [$net getITerms]
  return [expr {[llength $iterms] == 1 && [master_matches [[lindex $iterms 0] getInst] $::platform(buffers)]}]
}

# Each port gets a buffer of its own where none stands. Ports without a
# net inside, and outputs held constant, are left out.
proc buffer_ports_of {ports skipped cell} {
  set buffers [dict create]
  foreach port $ports {
    if {$port in $skipped} {
      continue
    }
    set bterm [[block] findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0 || [has_port_buffer $net]} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT" && [is_constant $net]} {
      continue
    }
    dict set buffers $port [buffer_port $port $cell]
  }
  return $buffers
}

# ------------------------------------------------------------------
# Pass-through cells
# ------------------------------------------------------------------

# Bits are dealt to the channels in bit order, west to east. The valid
# follows the data, so the eastern channel takes the bit left over.
proc split_bits {bits parts} {
  set size  [expr {[llength $bits] / $parts}]
  set extra [expr {[llength $bits] % $parts}]
  set groups {}
  set first 0
  for {set k 0} {$k < $parts} {incr k} {
    set count [expr {$size + ($k >= $parts - $extra ? 1 : 0)}]
    lappend groups [lrange $bits $first [expr {$first + $count - 1}]]
    incr first $count
  }
  return $groups
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] getName] in [concat [dict keys $::platform(scan_twins)] [dict values $::platform(scan_twins)]]}]
}

# Cells from an output port of the bus back to its input port: the
# buffers and delay cells of the three segments and both stage flops.
proc pass_through_cells {port} {
  set cells {}
  set net   [[[block] findBTerm $port] getNet]
  set functional [dict get $::platform(scan_pins) functional]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $cells
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      set net [net_of_pin $inst $functional]
    } elseif {[master_matches $inst $::platform(buffers)]} {
      set net [net_of_pin $inst A]
    } else {
      error "$port passes through [$inst getName], which is neither a flop nor a buffer"
    }
    lappend cells $inst
    if {$net eq ""} {
      return $cells
    }
  }
  error "$port has no input port behind it"
}

# The stage-two flop of each output port
proc stage_two_flops {} {
  set flops {}
  foreach port [bus_bits $::pass_out_buses] {
    foreach inst [pass_through_cells $port] {
      if {[is_flop $inst]} {
        lappend flops $inst
        break
      }
    }
  }
  return $flops
}

proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc channel_group {k} {
  set region [[block] findRegion pass_channel_$k]
  if {$region eq "NULL"} {
    error "no region pass_channel_$k"
  }
  return [lindex [$region getGroups] 0]
}

# Buffers between a flop's scan input and the flop before it in the
# chain, and that flop
proc scan_feed_cells {flop} {
  set cells {}
  set net [net_of_pin $flop [dict get $::platform(scan_pins) data]]
  for {set depth 0} {$depth < 100 && $net ne ""} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return [linsert $cells 0 $inst]
    }
    if {![master_matches $inst $::platform(buffers)]} {
      return {}
    }
    lappend cells $inst
    set net [net_of_pin $inst A]
  }
  return {}
}

# Every cell of the bus joins the group of its channel, also those that
# repairs and the clock tree added since, which are legalized into the
# channel afterwards. So do the hold cells of shift between two flops
# of the bus in one channel. Returns the count of cells that joined.
proc admit_pass_through {} {
  set joined 0
  set groups [split_bits [bus_bits $::pass_out_buses] [expr {$::partition_count - 1}]]
  set members {}
  foreach ports $groups {
    set cells {}
    foreach port $ports {
      set cells [concat $cells [pass_through_cells $port]]
    }
    lappend members $cells
  }
  set k 0
  foreach cells $members {
    set flops {}
    foreach inst $cells {
      if {[is_flop $inst]} {
        lappend flops [$inst getName]
      }
    }
    foreach inst $cells {
      if {![is_flop $inst]} {
        continue
      }
      set feed [scan_feed_cells $inst]
      if {[llength $feed] > 1 && [[lindex $feed 0] getName] in $flops} {
        set cells [concat $cells [lrange $feed 1 end]]
      }
    }
    set group [channel_group $k]
    foreach inst $cells {
      set current [$inst getGroup]
      if {$current ne "NULL" && [$current getName] eq [$group getName]} {
        continue
      }
      if {$current ne "NULL"} {
        $current removeInst $inst
      }
      $group addInst $inst
      incr joined
    }
    incr k
  }
  return $joined
}

# The segments behind the repeaters are held, because repair would cut
# them again with buffers that only fit outside the channel. The scan
# swap rebuilds the flops at their ends, so this follows it.
proc hold_pass_segments {} {
  set held 0
  foreach inst [[block] getInsts] {
    if {[string match pass_repeater* [$inst getName]] || [string match pass_reset* [$inst getName]]} {
      [output_net_of $inst] setDoNotTouch 1
      incr held
    }
  }
  return $held
}
