# ------------------------------------------------------------------
# wfc_top_sky130.sdc    sky130 reference constraints at 80 MHz
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set clk_period  12.5
set pclk_period 40.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# The clk budgets and setup uncertainty of the main part are given at
# 9.71 ns. Here each is stretched by 12.5 / 9.71, so that the logic
# outside a port keeps its share of the cycle. That leaves the design
# less time than the same absolute budgets would. pclk keeps its period,
# so its figures stay as they are.
set scale [expr {$clk_period / 9.71}]

set clk_uncertainty [expr {0.29 * $scale}]
set_clock_uncertainty -setup $clk_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 0.29             [get_clocks pclk]
set_clock_uncertainty -hold  0.05             [get_clocks {clk pclk}]

# The SRAM macros launch read data at the falling edge, captured at the
# next rising one. After layout, paths between the two edges lose more
# of the clock tree to the derates than paths between rising edges, so
# they get a tenth of an estimated 1.5 ns tree latency on top.
set_clock_uncertainty -setup [expr {$clk_uncertainty + 0.15}] \
    -fall_from [get_clocks clk] -rise_to [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------

# The tester holds scan_en and scan_mode low in functional operation.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ------------------------------------------------------------------
# clk: ADC channels
# ------------------------------------------------------------------

set adc_inputs [get_ports {adc_sample[*] adc_cell[*] adc_valid[*]}]
set_input_delay -clock clk -max [expr {4.4 * $scale}] $adc_inputs
set_input_delay -clock clk -min 0.0                   $adc_inputs

# ------------------------------------------------------------------
# clk: event start
# ------------------------------------------------------------------

set event_inputs [get_ports {evt_start evt_roi_start[*] evt_roi_len[*]}]
set_input_delay -clock clk -max [expr {3.9 * $scale}] $event_inputs
set_input_delay -clock clk -min 0.0                   $event_inputs

set_output_delay -clock clk -max [expr {3.9 * $scale}] [get_ports evt_ready]
set_output_delay -clock clk -min 0.0                   [get_ports evt_ready]

# ------------------------------------------------------------------
# clk: stream
# ------------------------------------------------------------------

set_input_delay -clock clk -max [expr {3.9 * $scale}] [get_ports m_axis_tready]
set_input_delay -clock clk -min 0.0                   [get_ports m_axis_tready]

set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay -clock clk -max [expr {3.9 * $scale}] $stream_outputs
set_output_delay -clock clk -min 0.0                   $stream_outputs

# ------------------------------------------------------------------
# clk: pass-through
# ------------------------------------------------------------------

set trigger_inputs [get_ports {trig_in_data[*] trig_in_valid}]
set_input_delay -clock clk -max [expr {5.3 * $scale}] $trigger_inputs
set_input_delay -clock clk -min 0.0                   $trigger_inputs

set trigger_outputs [get_ports {trig_out_data[*] trig_out_valid}]
set_output_delay -clock clk -max [expr {5.3 * $scale}] $trigger_outputs
set_output_delay -clock clk -min 0.0                   $trigger_outputs

# ------------------------------------------------------------------
# pclk: APB
# ------------------------------------------------------------------

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay -clock pclk -max 16.0 $apb_inputs
set_input_delay -clock pclk -min 0.0  $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay -clock pclk -max 16.0 $apb_outputs
set_output_delay -clock pclk -min 0.0  $apb_outputs

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# The chains carry data only while shifting, which this reference does
# not time. Their ports keep the nominal 2 ns, stretched on clk, so that
# they stay constrained.
set clk_scan_budget  [expr {2.0 * $scale}]
set pclk_scan_budget 2.0

set clk_scan_inputs  {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend clk_scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}

set_input_delay  -clock clk  -max $clk_scan_budget  $clk_scan_inputs
set_input_delay  -clock clk  -min 0.0               $clk_scan_inputs
set_input_delay  -clock pclk -max $pclk_scan_budget [get_ports {scan_in[18]}]
set_input_delay  -clock pclk -min 0.0               [get_ports {scan_in[18]}]
set_output_delay -clock clk  -max $clk_scan_budget  $clk_scan_outputs
set_output_delay -clock clk  -min 0.0               $clk_scan_outputs
set_output_delay -clock pclk -max $pclk_scan_budget [get_ports {scan_out[18]}]
set_output_delay -clock pclk -min 0.0               [get_ports {scan_out[18]}]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

set reset_inputs [get_ports {rst_n presetn}]

# rst_n and presetn assert asynchronously and are released through the
# reset synchronizers, so they have no clock. Bound them to one clk
# period and take them out of hold, which a synchronizer does not need.
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------
# clk and pclk crossings
# ------------------------------------------------------------------

# APB requests with their held data, the acknowledge and the out-of-reset
# flag cross between the asynchronous clocks through handshakes and
# synchronizers. Each path is bounded to one clk period, so that held
# data is stable before the synchronized request reads it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# A crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
