# ------------------------------------------------------------------
# grid.tcl    Partition power grid on Metal5 and TopMetal1
# ------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]

load_stage 2_scan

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

# Rails on Metal1 join TopMetal1 straps, which carry the supply pins
# that the top reaches from TopMetal2. Metal5 straps across the whole
# core left some rails of one net without a via, and the grid could not
# be built, so Metal5 carries supply over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_um -pitch $strap_pitch_um \
  -offset [expr {$strap_pitch_um / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4 over the whole macro,
# so dense Metal5 straps cross every one of them.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary \
  -halo [list $sram_halo_um $sram_halo_um $sram_halo_um $sram_halo_um]
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width_um -pitch $sram_strap_pitch_um \
  -offset [expr {$sram_strap_pitch_um / 2.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_supplies

report_stage 3_grid 0
save_stage 3_grid
