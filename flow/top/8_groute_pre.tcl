# ------------------------------------------------------------------
# 8_groute_pre.tcl    Top antenna cells at the partitions' nets
# ------------------------------------------------------------------

# The partition's abstract has no antenna values, so the router does
# not see the gates behind its input pins, nor the diffusion that
# drives its outputs. Each partition input pin and each gate that a
# partition drives gets a diode beside it before routing.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
set row_height [microns [[find_site $platform(site)] getHeight]]

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_diode {net x y} {
  set diode [odb::dbInst_create [block] $::diode_master partition_antenna_$::diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}

foreach partition [insts_of_master $partition_master] {
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [iterm_center $iterm] x y
      if {$y > ([$box yMin] + [$box yMax]) / 2} {
        place_diode $net $x [expr {[$box yMax] + [dbu 1.0]}]
      } else {
        place_diode $net $x [expr {[$box yMin] - [dbu [expr {2 * $row_height}]]}]
      }
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        place_diode $net $x $y
      }
    }
  }
}
puts "antenna cells at the partitions: $diodes"

# Loads are repaired once more with a margin, for the diodes and for
# the extracted wires, which came out up to 15% over these estimates.
estimate_parasitics -placement
repair_design -cap_margin $route_cap_margin_pct -slew_margin $route_slew_margin_pct

global_connect
detailed_placement
check_placement -verbose
