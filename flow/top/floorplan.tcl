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
# Port buffers
# ------------------------------------------------------------------

# The ADC and pass-through ports get their buffers here, to be placed
# in the south strip and the channels. Repair buffers the other ports.
source $flow_dir/top/pass_through.tcl

set port_buffers [buffer_ports_of [concat [bus_bits $adc_buses] [bus_bits $pass_in_buses] \
                    [bus_bits $pass_out_buses]] {} $port_buffer_cell]
puts "port buffers: [dict size $port_buffers]"

# ------------------------------------------------------------------
# Pass-through stages
# ------------------------------------------------------------------

set pass_out [split_bits [bus_bits $pass_out_buses] [llength $channels]]
set top_row 0.0
foreach row [[block] getRows] {
  set top_row [expr {max($top_row, [microns [lindex [$row getOrigin] 1]])}]
}

# Each channel with the column above it is an exclusive region, whose
# group will hold the bus alone. Stage one and its input buffers sit at
# the south mouth from the bottom row up, stage two and its output
# buffers at the north end from the top row down. The cells are fixed,
# and join the group only behind the placer, which stops on a group of
# fixed cells.
set k 0
foreach span $channels outputs $pass_out {
  lassign $span from to
  set region [odb::dbRegion_create [block] pass_channel_$k]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $from] [dbu $margin_y] [dbu $to] [dbu $core_top]
  odb::dbGroup_create $region pass_channel_$k

  set first  {}
  set second {}
  set links  {}
  foreach port $outputs {
    lassign [pass_through_cells $port] output_buffer stage_two stage_one input_buffer
    lappend second $stage_two $output_buffer
    lappend first  $stage_one $input_buffer
    lappend links  $stage_one
  }
  set first_end  [pack_cells $first  $from $to $margin_y $row_height]
  set second_end [pack_cells $second $from $to $top_row [expr {-$row_height}]]

  # The reset of stage one, which the clock tree's neighbours would
  # reach only round the partitions, follows the bus down the channel
  # through one buffer a row of repeaters and one at the north end.
  set reset_chains {}
  foreach flop $links {
    set reset [$flop findITerm $stage_reset_pin]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL" || [is_constant [$reset getNet]]} {
      continue
    }
    set load  [get_pins "[$flop getName]/$stage_reset_pin"]
    set chain {}
    for {set level 0} {$level <= $pass_repeater_rows} {incr level} {
      set buffer [[block] findInst [get_full_name [insert_buffer -load_pins $load \
        -buffer_cell $pass_repeater_cell -buffer_name pass_reset -net_name pass_reset]]]
      lappend chain $buffer
      set load [get_pins "[$buffer getName]/A"]
    }
    lappend reset_chains $chain
  }
  set north_resets {}
  foreach chain $reset_chains {
    lappend north_resets [lindex $chain end]
  }
  pack_cells $north_resets $from $to [expr {$second_end - $row_height}] [expr {-$row_height}]

  # The long segment between the stages is cut by rows of repeaters at
  # even spaces, so that no repair has to buffer it outside the channel.
  set low  [expr {($margin_y + $first_end) / 2.0}]
  set high [expr {($second_end + $top_row) / 2.0}]
  set repeaters $north_resets
  for {set level 1} {$level <= $pass_repeater_rows} {incr level} {
    set row [expr {$margin_y + [snap [expr {$low + ($high - $low) * $level / ($pass_repeater_rows + 1.0) - $margin_y}] $row_height]}]
    set column {}
    foreach chain $reset_chains {
      lappend column [lindex $chain [expr {$level - 1}]]
    }
    foreach driver $links {
      set net [output_net_of $driver]
      set repeater [[block] findInst [get_full_name [insert_buffer -net [$net getName] \
        -buffer_cell $pass_repeater_cell -buffer_name pass_repeater -net_name pass_segment]]]
      lappend column $repeater
    }
    pack_cells $column $from $to $row $row_height
    set repeaters [concat $repeaters $column]
    set links [lrange $column [llength $reset_chains] end]
  }

  # Repair would buffer the output ports again behind their buffers, and
  # remove the repeaters. The input buffers stay free, because repair
  # puts a second buffer ahead of a held one.
  foreach inst [concat $second $repeaters] {
    if {![is_flop $inst]} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "pass-through: channel %.2f-%.2f um, %d bits, %d repeaters" \
          $from $to [llength $outputs] [llength $repeaters]]
  incr k
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Each ADC pin lies straight below the partition pin that it feeds.
set placed {}
foreach port [bus_bits $adc_buses] {
  set target ""
  set buffer [dict get $port_buffers $port]
  foreach iterm [[net_of_pin $buffer X] getITerms] {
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
    -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {$adc_pin_depth_um / 2.0}]] \
    -pin_size [list [microns [$box dx]] $adc_pin_depth_um]
  lappend placed $port
}

# The pass-through enters at the south mouth of its channel and leaves
# at the north end of the column above it.
set pass_in [split_bits [bus_bits $pass_in_buses] [llength $channels]]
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

# ------------------------------------------------------------------
# ADC strip
# ------------------------------------------------------------------

# Each ADC port buffer stands in the south strip above its pin, in the
# row where it lands nearest to the pin. Pins of one partition lie as
# close as one track, so the buffers spread over the rows. The row under
# the partitions was cut with them.
set strip_rows [expr {int(round($south_strip / $row_height))}]
set row_ends   [lrepeat $strip_rows 0.0]
set keyed {}
foreach port [bus_bits $adc_buses] {
  set box [[[block] findBTerm $port] getBBox]
  lappend keyed [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $port]
}
foreach pair [lsort -real -index 0 $keyed] {
  lassign $pair pin_x port
  set buffer  [dict get $port_buffers $port]
  set width   [microns [[$buffer getMaster] getWidth]]
  set desired [snap_up [expr {$pin_x - $width / 2.0 - $margin_x}] $site_width]
  set best    -1
  for {set r 0} {$r < $strip_rows} {incr r} {
    set x [expr {max($desired, [lindex $row_ends $r])}]
    set y [expr {$margin_y + $r * $row_height}]
    set span [free_span $y [expr {$margin_x + $x}] [expr {$margin_x + $x + $width}]]
    if {$span eq "" || [lindex $span 1] < $margin_x + $x + $width - 1e-6} {
      continue
    }
    if {$best < 0 || $x < $best_x} {
      set best   $r
      set best_x $x
    }
  }
  if {$best < 0} {
    error "no room in the south strip for the buffer of $port"
  }
  set y [expr {$margin_y + $best * $row_height}]
  set x [expr {$margin_x + $best_x}]
  $buffer setOrient [lindex [free_span $y $x [expr {$x + $width}]] 2]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus FIRM
  lset row_ends $best [expr {$best_x + $width}]
}

report_stage 1_floorplan 0
save_stage 1_floorplan
