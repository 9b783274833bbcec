# ------------------------------------------------------------------
# settings.tcl    Top layout settings by flow stage
# ------------------------------------------------------------------

set design_top          wfc_top

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The outline follows from the partition row: four partitions and the
# three channels between them, the east strip beside the row, the ADC
# strip below it and the band with the banks above it. Every bus of the
# top runs east-west through the strip under the banks, which the
# global router could not fit into 110 um.
set partition_master    wfc_quad
set partition_count     4
set channel_um          30.0
set south_strip_um      24.0
set east_strip_um       200.0
set assembler_strip_um  170.0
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
set adc_pin_depth_um    0.72
set pass_pin_margin_um  2.0

set port_buffer_cell    sg13g2_buf_4

# Three repeaters cut the 1.7 mm between the stages into segments of
# about 440 um, which a buf_4 drives well inside the slew limit.
set pass_repeater_cell  sg13g2_buf_4
set pass_repeater_rows  3
set stage_reset_pin     RESET_B

# Stage two drives the north pins against a minimum output delay of 0
# from the block's register mean, so its clock is held at least this lag
# behind that mean at slow and fast, by buffers in front of its clock
# pins. The lag allows for the trial route's estimate, which read the
# stage 2 ps after the top's mean at fast where sign-off read it 133 ps
# before (run G11), against about 150 ps of clock-to-output delay.
set pass_clock_lag_ns   0.05
set pass_clock_buffer   sg13g2_buf_2
set pass_clock_rounds   5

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

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Leaf clusters stay within the kit's fanout limit. The partitions'
# clock pins are balanced by the insertion delay of their timing view.
set cts_cluster_size    8
set cts_max_skew_ns     0.15

# Each bank's clock gate is fed from the tree at least the lead ahead
# of the flops that take the read data, through a buffer of its own.
# The SRAM clock pins themselves sit behind those gates, so the common
# SRAM tap is not used here.
set bank_gate_pin       CLK
set sram_clock_pin      A_CLK
set sram_read_pins      A_DOUT
set sram_clock_lead_ns  0.50
set sram_tap_buffer     sg13g2_buf_4
set sram_tap_delay_ns   0.40
set sram_tap_wire_ns_per_um 0.0002
set partition_clock_pin clk

set cts_setup_margin_ns 0.0
set hold_margin_ns      0.10

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# The partitions close every layer up to TopMetal1, so the top routes
# only in the north band, the east strip and the channels, and keeps
# more of Metal2 and Metal3 than the partition does.
set route_adjustments   {Metal2 0.30 Metal3 0.30 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell        sg13g2_antennanp
set antenna_margin_pct  10
set route_cap_margin_pct 20
set route_slew_margin_pct 10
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
