# ------------------------------------------------------------------
# spares.tcl    Spare cell groups placed at their regions
# ------------------------------------------------------------------

# Each level's spare_regions.tcl finds the points of its regions, as a
# list of {region index x y} in spare_points.

# ------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------

# Kind, cell and count, and the tie level of each input pin by kind.
# The flops' clock is tied low, so they draw no clock power. They are
# scan flops, so that a change that uses one can put it on a chain.
set spare_group {
  flop sg13g2_sdfrbpq_1 2
  mux  sg13g2_mux2_1   1
  nand sg13g2_nand2_1  2
  nor  sg13g2_nor2_1   2
  inv  sg13g2_inv_1    2
}
set spare_ties {
  flop {D low SCD low SCE low CLK low RESET_B high}
  mux  {S high * low}
  nand {* high}
  nor  {* low}
  inv  {* low}
}

# A tie cell takes no more loads than the kit's fanout limit.
set spare_tie_fanout 8

# ------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------

# Rows that reach into the window round a point, each with the spans
# that cells, hard blockages and exclusive regions already take in it
proc spare_rows {x y reach} {
  set x0 [expr {[dbu $x] - [dbu $reach]}]
  set x1 [expr {[dbu $x] + [dbu $reach]}]
  set y0 [expr {[dbu $y] - [dbu $reach]}]
  set y1 [expr {[dbu $y] + [dbu $reach]}]

  set taken {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach region [[block] getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set spans {}
    foreach cut $taken {
      lassign $cut cx0 cy0 cx1 cy1
      if {$cy1 > [$box yMin] && $cy0 < [$box yMax] && $cx1 > [$box xMin] && $cx0 < [$box xMax]} {
        lappend spans [list $cx0 $cx1]
      }
    }
    lappend rows [list $row [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}] $spans]
  }
  return $rows
}

# The site nearest to the point where a cell of this width fits between
# the taken spans of a row, as {cost row index x}; empty where none fits.
proc spare_site {rows x y width} {
  set best {}
  set index 0
  foreach entry $rows {
    lassign $entry row from to spans
    set origin [lindex [$row getOrigin] 0]
    set step   [[$row getSite] getWidth]
    set middle [expr {[[$row getBBox] yMin] + [[$row getBBox] dy] / 2}]
    set start  $from
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $to $to]]] {
      lassign $span low high
      set gap_end [expr {min($low, $to)}]
      set left  [expr {$origin + int(ceil(double($start - $origin) / $step)) * $step}]
      set right [expr {$gap_end - $width}]
      if {$right >= $left} {
        set want [expr {min(max($x - $width / 2, $left), $right)}]
        set site [expr {$origin + int(floor(double($want - $origin) / $step)) * $step}]
        if {$site < $left} {
          incr site $step
        }
        if {$site <= $right} {
          set cost [expr {abs($site + $width / 2 - $x) + abs($middle - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $site]
          }
        }
      }
      set start [expr {max($start, $high)}]
    }
    incr index
  }
  return $best
}

# Places a cell at the free site nearest to the point, widening the
# window until one is found, and marks that site taken.
proc place_spare {inst x y rows_name reach_name} {
  upvar $rows_name rows $reach_name reach
  set width [[$inst getMaster] getWidth]
  for {set tries 0} {$tries < 6} {incr tries} {
    set best [spare_site $rows [dbu $x] [dbu $y] $width]
    if {$best ne ""} {
      break
    }
    set reach [expr {$reach * 2.0}]
    set rows [spare_rows $x $y $reach]
  }
  if {$best eq ""} {
    error "no free site for [$inst getName] within $reach um of ($x, $y)"
  }
  lassign $best cost index site
  set entry [lindex $rows $index]
  set row   [lindex $entry 0]
  $inst setOrient [$row getOrient]
  $inst setLocation $site [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  lset rows $index 3 [concat [lindex $entry 3] [list [list $site [expr {$site + $width}]]]]
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

# The tie net of a level in one group, with a new tie cell whenever the
# last one has its fanout
proc spare_tie {group level} {
  upvar #0 spare_tie_nets nets
  set key $group,$level
  if {[info exists nets($key)] && [lindex $nets($key) 1] < $::spare_tie_fanout} {
    lassign $nets($key) net loads count
    set nets($key) [list $net [expr {$loads + 1}] $count]
    return $net
  }
  set count [expr {[info exists nets($key)] ? [lindex $nets($key) 2] + 1 : 0}]
  lassign $::platform(tie_$level) master pin
  set kind [expr {$level eq "high" ? "tiehi" : "tielo"}]
  set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] ${group}_$kind$count]
  set net  [odb::dbNet_create [block] ${group}_$level$count]
  [$cell findITerm $pin] connect $net
  $cell setDoNotTouch 1
  set nets($key) [list $net 1 $count]
  lappend ::spare_members $cell
  return $net
}

proc tie_level {kind pin} {
  set levels [dict get $::spare_ties $kind]
  if {[dict exists $levels $pin]} {
    return [dict get $levels $pin]
  }
  return [dict get $levels *]
}

source [file join $flow_dir $level spare_regions.tcl]

foreach point $spare_points {
  lassign $point region index x y
  set group spare_${region}_$index
  set spare_members {}
  foreach {kind master count} $spare_group {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] ${group}_$kind$k]
      lappend spare_members $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        $iterm connect [spare_tie $group [tie_level $kind [$mterm getName]]]
      }
      # The tree builder stops on a flop that it may not touch, so only
      # the logic cells are held.
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
  }

  set reach 20.0
  set rows [spare_rows $x $y $reach]
  foreach inst $spare_members {
    place_spare $inst $x $y rows reach
  }
  puts [format "spares: %-24s %2d cells at (%.1f, %.1f) um" $group [llength $spare_members] $x $y]
}

global_connect
report_spares $out_dir/reports/spare_cells_4_place.rpt
