# ------------------------------------------------------------------
# spare_regions.tcl    Points of the partition's spare cell regions
# ------------------------------------------------------------------

set spare_points {}

# ------------------------------------------------------------------
# Coding regions
# ------------------------------------------------------------------

# One group a channel, at the centre of its coder and packer cells
foreach inst [[block] getInsts] {
  if {![regexp {^g_channel\\\[([0-9]+)\\\]\.u_(coder|pack)\.} [$inst getName] -> channel]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend coding_x($channel) $x
  lappend coding_y($channel) $y
}
for {set channel 0} {$channel < $channels} {incr channel} {
  if {![info exists coding_x($channel)]} {
    error "no coder or packer cells of channel $channel"
  }
  set count [llength $coding_x($channel)]
  lappend spare_points [list coder$channel 0 \
    [microns [expr {[tcl::mathop::+ {*}$coding_x($channel)] / $count}]] \
    [microns [expr {[tcl::mathop::+ {*}$coding_y($channel)] / $count}]]]
}

# ------------------------------------------------------------------
# Calibration channel
# ------------------------------------------------------------------

# Two groups halfway between the SRAM rows, one above each column
set srams [insts_of_master $sram_master]
require_count $srams $sram_count "$sram_master instances"
set by_height {}
foreach sram $srams {
  set box [$sram getBBox]
  lappend by_height [list [$box yMin] [$box yMax] [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set by_height [lsort -integer -index 0 $by_height]
set half [expr {$sram_count / 2}]
set channel_low  [tcl::mathfunc::max {*}[lmap entry [lrange $by_height 0 $half-1] {lindex $entry 1}]]
set channel_high [tcl::mathfunc::min {*}[lmap entry [lrange $by_height $half end] {lindex $entry 0}]]
if {$channel_high <= $channel_low} {
  error "the SRAM rows leave no calibration channel"
}
set columns [lsort -integer -unique [lmap entry $by_height {lindex $entry 2}]]
set index 0
foreach column $columns {
  lappend spare_points [list calibration $index [microns $column] \
    [microns [expr {($channel_low + $channel_high) / 2}]]]
  incr index
}

# ------------------------------------------------------------------
# North pins
# ------------------------------------------------------------------

# The north pins are split into a west and an east half, and each half
# gets a group below the middle of its pins.
set die_top [[[block] getDieArea] yMax]
set north {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] == $die_top} {
    lappend north [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength $north] < 2} {
  error "no pins on the north edge"
}
set north [lsort -integer $north]
set half  [expr {[llength $north] / 2}]
set core_top [[[block] getCoreArea] yMax]
set index 0
foreach side [list [lrange $north 0 $half-1] [lrange $north $half end]] {
  lappend spare_points [list north $index \
    [microns [expr {[tcl::mathop::+ {*}$side] / [llength $side]}]] [microns $core_top]]
  incr index
}
