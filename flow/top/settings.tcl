# ------------------------------------------------------------------
# settings.tcl    Top layout settings by flow stage
# ------------------------------------------------------------------

set design_top          wfc_top

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The outline follows from the partition row: four partitions and the
# three channels between them, the east strip beside the row, the ADC
# strip below it and the band with the banks above it.
set partition_master    wfc_quad
set partition_count     4
set channel_um          30.0
set south_strip_um      24.0
set east_strip_um       200.0
set assembler_strip_um  110.0
set core_margin_um      2.0

# Bank 0 sits above u_quad2 flush with its west side, bank 1 above
# u_quad3 flush with its east side, both with their pins facing south.
set bank_master         RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_count          2
set bank_places         {0 {2 west} 1 {3 east}}
set bank_halo_um        10.0

# ------------------------------------------------------------------
# Pins and pass-through
# ------------------------------------------------------------------

set adc_buses           {adc_sample adc_cell adc_valid}
set pass_in_buses       {trig_in_data trig_in_valid}
set pass_out_buses      {trig_out_data trig_out_valid}
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_across   {Metal3 Metal5}
set pin_edge_margin_um  10.0
set pass_pin_margin_um  2.0

# ------------------------------------------------------------------
# Routing and grid
# ------------------------------------------------------------------

set min_route_layer     Metal2
set max_route_layer     TopMetal1
set supply_pin_layer    TopMetal2
set rail_width_um       0.44
set strap_width_um      2.20
set strap_pitch_um      75.60
set top_strap_width_um  5.00
set top_strap_pitch_um  75.60
set sram_strap_pitch_um 20.00

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chains         {clk {16 17} pclk {18}}
set scan_enable_port    scan_en

# ------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------

set place_density       0.55
set scan_band_um        40.0
set setup_margin_ns     0.0
