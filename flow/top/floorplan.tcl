# ------------------------------------------------------------------
# floorplan.tcl    Top outline, partition row, banks, channels and pins
# ------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]
source [file join $flow_dir common scan.tcl]

read_netlist
read_constraints

set buffers [data_buffers]
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set partitions [sort_by_index [insts_of_master $partition_master]]
require_count $partitions $partition_count "$partition_master instances"
set banks [sort_by_index [insts_of_master $bank_master]]
require_count $banks $bank_count "$bank_master instances"

set partition_width  [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set bank_width       [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height      [microns [[[lindex $banks 0] getMaster] getHeight]]

set site       [find_site $platform(site)]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Channels are cut down to whole sites, so that every partition keeps
# its pins on the top's tracks.
set channel     [expr {floor($channel_um / $site_width) * $site_width}]
set south_strip [snap_up $south_strip_um $row_height]
set row_width   [expr {$partition_count * $partition_width + ($partition_count - 1) * $channel}]

set core_width  [snap_up [expr {$row_width + $east_strip_um}] $site_width]
set core_height [snap_up [expr {$south_strip + $partition_height + $assembler_strip_um + $bank_height}] $row_height]
set margin_x    [snap_up $core_margin_um $site_width]
set margin_y    [snap_up $core_margin_um $row_height]
set die_width   [expr {$core_width + 2.0 * $margin_x}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]

puts [format "outline: partitions %.2f x %.2f um, channels %.2f um, die %.2f x %.2f um (%.2f:1)" \
        $partition_width $partition_height $channel $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $platform(site) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform(tracks)

set core_top [microns [[[block] getCoreArea] yMax]]

# ------------------------------------------------------------------
# Partition row
# ------------------------------------------------------------------

set row_y [expr {$margin_y + $south_strip}]
foreach partition $partitions {
  set index [instance_index $partition]
  set partition_x($index) [expr {$margin_x + $index * ($partition_width + $channel)}]
  place_macro -macro_name [$partition getName] -location [list $partition_x($index) $row_y] \
    -orientation R0 -exact
  $partition setPlacementStatus FIRM
}

# Channel k lies east of u_quad k, and its column runs on up to the
# core's north edge.
set channels {}
for {set k 0} {$k < $partition_count - 1} {incr k} {
  lappend channels [list [expr {$partition_x($k) + $partition_width}] $partition_x([expr {$k + 1}])]
}

# ------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------

set bank_y [expr {$core_top - $bank_height}]
foreach bank $banks {
  lassign [dict get $bank_places [instance_index $bank]] index side
  if {$side eq "west"} {
    set x $partition_x($index)
  } else {
    set x [expr {$partition_x($index) + $partition_width - $bank_width}]
  }
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation R0 -exact
  $bank setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# Rows stop at every macro without a halo, which would close the
# channels. The banks get their halo from blockages.
cut_rows

foreach bank $banks {
  set box  [$bank getBBox]
  set halo [dbu $bank_halo_um]
  odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ------------------------------------------------------------------
# Pass-through stages
# ------------------------------------------------------------------

# Bits are dealt to the channels in bit order, west to east, and the
# western channels take one more where the count does not divide.
proc split_bits {bits parts} {
  set size  [expr {[llength $bits] / $parts}]
  set extra [expr {[llength $bits] % $parts}]
  set groups {}
  set first 0
  for {set k 0} {$k < $parts} {incr k} {
    set count [expr {$size + ($k < $extra ? 1 : 0)}]
    lappend groups [lrange $bits $first [expr {$first + $count - 1}]]
    incr first $count
  }
  return $groups
}

proc is_flop {inst} {
  return [dict exists $::platform(scan_twins) [[$inst getMaster] getName]]
}

proc flop_reading {port} {
  foreach iterm [[port_net $port] getITerms] {
    if {[is_flop [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  error "no flop reads $port"
}

proc flop_driving {port} {
  set driver [net_driver [port_net $port]]
  if {$driver ne "" && [master_matches [$driver getInst] $::platform(buffers)]} {
    set driver [net_driver [net_of_pin [$driver getInst] A]]
  }
  if {$driver eq "" || ![is_flop [$driver getInst]]} {
    error "$port does not come from a flop"
  }
  return [$driver getInst]
}

# Width of a flop once the scan swap has made it its twin
proc twin_width {flop} {
  set twin [[ord::get_db] findMaster [dict get $::platform(scan_twins) [[$flop getMaster] getName]]]
  return [microns [expr {max([$twin getWidth], [[$flop getMaster] getWidth])}]]
}

# The first x of the row piece at height y that overlaps the span, and
# the orientation of that row.
proc channel_row {y from to} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [dbu $y] && [$box xMax] > [dbu $from] && [$box xMin] < [dbu $to]} {
      return [list [expr {max($from, [microns [$box xMin]])}] [$row getOrient]]
    }
  }
  error "no row in the channel at $y um"
}

# A column of flops, one a row from first_row on, all at the first x
# that every one of their rows offers. Returns that x.
proc place_column {flops from to first_row step} {
  set x $from
  set y $first_row
  foreach flop $flops {
    set x [expr {max($x, [lindex [channel_row $y $from $to] 0])}]
    set y [expr {$y + $step}]
  }
  set x [snap_up $x $::site_width]
  set y $first_row
  foreach flop $flops {
    $flop setOrient [lindex [channel_row $y $from $to] 1]
    $flop setLocation [dbu $x] [dbu $y]
    $flop setPlacementStatus FIRM
    set y [expr {$y + $step}]
  }
  return $x
}

set pass_in  [split_bits [bus_bits $pass_in_buses] [llength $channels]]
set pass_out [split_bits [bus_bits $pass_out_buses] [llength $channels]]
set top_row 0.0
foreach row [[block] getRows] {
  set top_row [expr {max($top_row, [microns [lindex [$row getOrigin] 1]])}]
}

# Stage one sits at the south mouth of its channel from the bottom row
# up, stage two at the north end of the column from the top row down.
foreach span $channels inputs $pass_in outputs $pass_out {
  lassign $span from to
  set first {}
  foreach port $inputs {
    lappend first [flop_reading $port]
  }
  set second {}
  foreach port $outputs {
    lappend second [flop_driving $port]
  }
  set first_x  [place_column $first $from $to $margin_y $row_height]
  set second_x [place_column $second $from $to $top_row [expr {-$row_height}]]
  puts [format "pass-through: channel %.2f-%.2f um, %d bits" $from $to [llength $inputs]]

  # The channel and the column above it are closed to every other
  # cell. The blockages leave out the fixed stage flops at the width
  # that the scan swap will give them.
  set width 0.0
  foreach flop [concat $first $second] {
    set width [expr {max($width, [twin_width $flop])}]
  }
  set first_top  [expr {$margin_y + [llength $first] * $row_height}]
  set second_low [expr {$top_row + $row_height - [llength $second] * $row_height}]
  foreach box [list [list $from                         $first_top  $to        $second_low] \
                    [list $from                         $margin_y   $first_x   $first_top] \
                    [list [expr {$first_x + $width}]    $margin_y   $to        $first_top] \
                    [list $from                         $second_low $second_x  $core_top] \
                    [list [expr {$second_x + $width}]   $second_low $to        $core_top]] {
    lassign $box x0 y0 x1 y1
    if {$x1 > $x0} {
      odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
  }
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Each ADC pin lies straight below the partition pin that it feeds.
set placed {}
foreach port [bus_bits $adc_buses] {
  set target ""
  foreach iterm [[port_net $port] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "$port reaches no partition pin"
  }
  set box   [$target getBBox]
  set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
  place_pin -pin_name $port -layer [[$shape getTechLayer] getName] \
    -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0] \
    -pin_size [list [microns [$box dx]] 0.72]
  lappend placed $port
}

# The pass-through enters at the south mouth of its channel and leaves
# at the north end of the column above it.
foreach span $channels inputs $pass_in outputs $pass_out {
  lassign $span from to
  set region "[expr {$from + $pass_pin_margin_um}]-[expr {$to - $pass_pin_margin_um}]"
  set_io_pin_constraint -pin_names $inputs  -region "bottom:$region"
  set_io_pin_constraint -pin_names $outputs -region "top:$region"
  set placed [concat $placed $inputs $outputs]
}

# Clocks, resets, event start, stream, APB and scan go east.
set east_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {$name ni $placed} {
    lappend east_ports $name
  }
}
set_io_pin_constraint -pin_names [lsort -unique $east_ports] \
  -region "right:$pin_edge_margin_um-[expr {$die_height - $pin_edge_margin_um}]"

place_pins -hor_layers $pin_layers_across -ver_layers $pin_layers_vertical -min_distance 0.48

report_stage 1_floorplan 0
save_stage 1_floorplan
