# ------------------------------------------------------------------
# spare_regions.tcl    Points of the top's spare cell regions
# ------------------------------------------------------------------

set spare_points {}

set partitions [sort_by_index [insts_of_master $partition_master]]
require_count $partitions $partition_count "$partition_master instances"
set row_top [tcl::mathfunc::max {*}[lmap partition $partitions {expr {[[$partition getBBox] yMax]}}]]
set core [[block] getCoreArea]

# ------------------------------------------------------------------
# Above the partitions
# ------------------------------------------------------------------

# One group above the middle of each partition, halfway up the strip
# between the partition row and the banks
set strip_top [$core yMax]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] >= $row_top} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
set strip_middle [microns [expr {($row_top + $strip_top) / 2}]]
foreach partition $partitions {
  set box [$partition getBBox]
  lappend spare_points [list quad[instance_index $partition] 0 \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $strip_middle]
}

# ------------------------------------------------------------------
# Assembler strip
# ------------------------------------------------------------------

# The assembler and output buffer cells are split into a west and an
# east half, and each half gets a group at its centre.
set assembler {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^u_(asm|obuf)\.} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend assembler [list $x $y]
}
if {[llength $assembler] < 2} {
  error "no assembler or output buffer cells"
}
set assembler [lsort -integer -index 0 $assembler]
set half [expr {[llength $assembler] / 2}]
set index 0
foreach side [list [lrange $assembler 0 $half-1] [lrange $assembler $half end]] {
  set count [llength $side]
  lappend spare_points [list assembler $index \
    [microns [expr {[tcl::mathop::+ {*}[lmap point $side {lindex $point 0}]] / $count}]] \
    [microns [expr {[tcl::mathop::+ {*}[lmap point $side {lindex $point 1}]] / $count}]]]
  incr index
}

# ------------------------------------------------------------------
# East strip
# ------------------------------------------------------------------

# Four groups spread evenly up the strip between the east partition and
# the die's east edge
set east_groups 4
set east_x [microns [expr {([[[lindex $partitions end] getBBox] xMax] + [[[block] getDieArea] xMax]) / 2}]]
for {set index 0} {$index < $east_groups} {incr index} {
  lappend spare_points [list east $index $east_x \
    [microns [expr {[$core yMin] + ($index + 0.5) * [$core dy] / $east_groups}]]]
}
