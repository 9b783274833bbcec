# ------------------------------------------------------------------
# grid.tcl    Top power grid on TopMetal2 joined to the partitions
# ------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]
source [file join $flow_dir top pass_through.tcl]

load_stage 2_scan

# ------------------------------------------------------------------
# Pass-through segments
# ------------------------------------------------------------------

puts "pass-through: [hold_pass_segments] segments held"

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# TopMetal2 runs east-west over the whole die and carries the supply
# pins. TopMetal1 straps bring it down to the rails of the top's own
# cells, and stop at the partitions, whose own TopMetal1 lies below.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_um -pitch $strap_pitch_um \
  -offset [expr {$strap_pitch_um / 4.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width_um -pitch $top_strap_pitch_um \
  -offset [expr {$top_strap_pitch_um / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------

define_pdn_grid -name partition -macro -cells $partition_master
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------

define_pdn_grid -name bank -macro -cells $bank_master -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width $strap_width_um -pitch $sram_strap_pitch_um \
  -offset [expr {$sram_strap_pitch_um / 2.0}]
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen
check_supplies

report_stage 3_grid 0
save_stage 3_grid
