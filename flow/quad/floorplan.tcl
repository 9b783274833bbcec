# ------------------------------------------------------------------
# floorplan.tcl    Partition outline, SRAM pairs, keep-outs and pins
# ------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]
source [file join $flow_dir common scan.tcl]

read_netlist
read_constraints

# Synthesis buffers go before the outline is sized, and repair puts
# back what the placed wires need.
set buffers [data_buffers]
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set srams [sort_by_index [insts_of_master $sram_master]]
require_count $srams $sram_count "$sram_master instances"

set sram_width  [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
set sram_area   [expr {$sram_count * $sram_width * $sram_height}]

# The outline is the one fixed at the RTL freeze. The netlist's cells,
# grown by scan, clock tree and repair, are reported against the core
# less the SRAMs, which they should fill to about the routed target.
set site        [find_site $platform(site)]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set margin_x    [snap_up $core_margin_um $site_width]
set margin_y    [snap_up $core_margin_um $row_height]
set die_width   $die_width_um
set die_height  $die_height_um
set core_width  [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "the fixed outline leaves a core off the site grid"
}

set cell_area   [std_cell_area]
set free_area   [expr {$core_width * $core_height - $sram_area}]
set expected    [expr {100.0 * $cell_area * (1.0 + $utilization_growth) / $free_area}]
puts [format "outline: cells %.0f um2, expected routed utilization %.1f%%" $cell_area $expected]

puts [format "outline: SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
        $sram_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $platform(site) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform(tracks)

# ------------------------------------------------------------------
# SRAM pairs
# ------------------------------------------------------------------

# Channels 0 and 1 take the west column, 2 and 3 the east one, flush
# with the core's edges. The lower row is mirrored so that its pins
# face up, the upper row keeps its pins down, and the calibration
# channel between the rows takes all the pins.
set lower_y [expr {$margin_y + [snap_up $input_strip_um $row_height]}]
set upper_y [expr {$lower_y + [snap_up [expr {$sram_height + $cal_channel_um}] $row_height]}]
set west_x  $margin_x
set east_x  [expr {$margin_x + $core_width - $sram_width}]

foreach sram $srams {
  set channel [instance_index $sram]
  set x [expr {$channel < $channels / 2 ? $west_x : $east_x}]
  if {$channel % 2 == 0} {
    place_macro -macro_name [$sram getName] -location [list $x $lower_y] -orientation MX -exact
  } else {
    place_macro -macro_name [$sram getName] -location [list $x $upper_y] -orientation R0 -exact
  }
  $sram setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# The kit needs no well taps, so rows are only cut round the SRAMs, and
# blockages keep the placer off the same halo.
cut_rows -halo_width_x $sram_halo_um -halo_width_y $sram_halo_um

foreach sram $srams {
  set box  [$sram getBBox]
  set halo [dbu $sram_halo_um]
  odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# The ADC pins of channel c lie on the south edge within quarter c, so
# the channels keep their order west to east.
set adc_ports [bus_bits $adc_buses]
foreach bus $adc_buses {
  set bits [bus_bits $bus]
  set per_channel [expr {[llength $bits] / $channels}]
  foreach port $bits {
    lappend channel_ports([expr {[bit_of $port] / $per_channel}]) $port
  }
}

set quarter [expr {$die_width / $channels}]
for {set channel 0} {$channel < $channels} {incr channel} {
  set from [expr {$channel * $quarter + $pin_edge_margin_um}]
  set to   [expr {($channel + 1) * $quarter - $pin_edge_margin_um}]
  set_io_pin_constraint -pin_names $channel_ports($channel) -region "bottom:$from-$to"
}

# The clock pin is fixed at the middle of the north edge. Every other
# pin goes north too, away from the channels of the top.
place_pin -pin_name $clock_port -layer [lindex $pin_layers_vertical end] \
  -location [list [snap [expr {$die_width / 2.0}] $site_width] $die_height] -pin_size {0.30 0.80}

set north_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {$name ni $adc_ports && $name ne $clock_port} {
    lappend north_ports $name
  }
}
set_io_pin_constraint -pin_names [lsort -unique $north_ports] \
  -region "top:$pin_edge_margin_um-[expr {$die_width - $pin_edge_margin_um}]"

place_pins -hor_layers $pin_layers_across -ver_layers $pin_layers_vertical -min_distance 0.96

report_stage 1_floorplan 0
save_stage 1_floorplan
