# ------------------------------------------------------------------
# settings.tcl    Partition layout settings by flow stage
# ------------------------------------------------------------------

set design_top          wfc_quad

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The outline was sized at the RTL freeze from the synthesized cell
# area, grown by scan, clock tree and repair, at 52% of the core less
# the SRAMs, and is fixed since.
set die_width_um        1123.68
set die_height_um       1553.58
set utilization_target  0.52
set utilization_growth  0.30
set core_margin_um      2.0
set input_strip_um      60.0
set cal_channel_um      150.0

set sram_master         RM_IHPSG13_1P_1024x32_c2_bm_bist
set sram_count          4
set sram_halo_um        10.0

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set adc_buses           {adc_sample adc_cell adc_valid}
set channels            4
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_across   {Metal3 Metal5}
set pin_edge_margin_um  10.0
set clock_port          clk

# ------------------------------------------------------------------
# Routing and grid
# ------------------------------------------------------------------

set min_route_layer     Metal2
set max_route_layer     Metal5
set supply_pin_layer    TopMetal1
set rail_width_um       0.44
set strap_width_um      2.20
set strap_pitch_um      75.60
set sram_strap_pitch_um 20.00

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Chains of each clock, with the scan_in and scan_out bits they use
set scan_chains         {clk {0 1 2 3}}
set scan_enable_port    scan_en

# ------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------

set place_density       0.62
set scan_band_um        40.0
set setup_margin_ns     0.0

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Leaf clusters stay within the kit's fanout limit. The SRAM clock pins
# are tapped from the tree at least the lead ahead of the flops that
# take their read data, each through a buffer of its own.
set cts_cluster_size    8
set cts_max_skew_ns     0.15
set sram_tap_master     RM_IHPSG13_1P_1024x32_c2_bm_bist
set sram_clock_pin      A_CLK
set sram_read_pins      A_DOUT
set sram_clock_lead_ns  0.50
set sram_tap_buffer     sg13g2_buf_4
set sram_tap_driver     sg13g2_buf_16
set sram_tap_delay_ns   0.15
set sram_tap_wire_ns_per_um 0.0002

# Hold into the SRAMs needs a margin beyond the flops' own.
set cts_setup_margin_ns 0.0
set hold_margin_ns      0.10

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Metal2 and Metal3 carry most pin access beside the SRAM strips, so
# their global capacity is cut hardest.
set route_adjustments   {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_cell        sg13g2_antennanp
set antenna_margin_pct  10
set groute_setup_margin_ns 0.0

# ------------------------------------------------------------------
# ECO on the routed layout
# ------------------------------------------------------------------

# The sign-off extraction reads wire capacitance at slow up to 18% above
# the flow's (runs/eco-01.rst), so loads are held 20% under their limits
# and slews 25% under theirs.
set eco_cap_margin_pct  20
set eco_slew_margin_pct 25
set eco_setup_margin_ns 0.0
