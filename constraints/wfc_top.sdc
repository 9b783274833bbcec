# ------------------------------------------------------------------
# wfc_top.sdc    Top-level constraints, modes func and shift
# ------------------------------------------------------------------

# Mode from WFC_MODE, a Tcl or environment variable, func by default
set sdc_mode func
if {[info exists ::WFC_MODE]} {
    set sdc_mode $::WFC_MODE
} elseif {[info exists ::env(WFC_MODE)]} {
    set sdc_mode $::env(WFC_MODE)
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
    set clk_period  40.0
    set pclk_period 40.0
} else {
    set clk_period  9.71
    set pclk_period 40.0
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 0.29 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
    # The tester holds scan_en and scan_mode high while shifting, so the chains and the reset bypass are timed.
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
} else {
    # The tester holds scan_en and scan_mode low in functional operation.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# ------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge  [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# ------------------------------------------------------------------
# clk: ADC channels
# ------------------------------------------------------------------

set adc_inputs [get_ports {adc_sample[*] adc_cell[*] adc_valid[*]}]
set_input_delay {*}$clk_edge -max 4.4 $adc_inputs
set_input_delay {*}$clk_edge -min 0.0 $adc_inputs

# ------------------------------------------------------------------
# clk: event start
# ------------------------------------------------------------------

set event_inputs [get_ports {evt_start evt_roi_start[*] evt_roi_len[*]}]
set_input_delay {*}$clk_edge -max 3.9 $event_inputs
set_input_delay {*}$clk_edge -min 0.0 $event_inputs

set_output_delay {*}$clk_edge -max 3.9 [get_ports evt_ready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports evt_ready]

# ------------------------------------------------------------------
# clk: stream
# ------------------------------------------------------------------

set_input_delay {*}$clk_edge -max 3.9 [get_ports m_axis_tready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports m_axis_tready]

set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_edge -max 3.9 $stream_outputs
set_output_delay {*}$clk_edge -min 0.0 $stream_outputs

# ------------------------------------------------------------------
# clk: pass-through
# ------------------------------------------------------------------

set trigger_inputs [get_ports {trig_in_data[*] trig_in_valid}]
set_input_delay {*}$clk_edge -max 5.3 $trigger_inputs
set_input_delay {*}$clk_edge -min 0.0 $trigger_inputs

set trigger_outputs [get_ports {trig_out_data[*] trig_out_valid}]
set_output_delay {*}$clk_edge -max 5.3 $trigger_outputs
set_output_delay {*}$clk_edge -min 0.0 $trigger_outputs

# ------------------------------------------------------------------
# pclk: APB
# ------------------------------------------------------------------

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$pclk_edge -max 16.0 $apb_inputs
set_input_delay {*}$pclk_edge -min 0.0  $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_edge -max 16.0 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0  $apb_outputs

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Chains 0 to 17 shift on clk and chain 18 on pclk. They carry data only
# while shifting, with a quarter of the 40 ns period outside on each side,
# and keep a nominal 2 ns in functional operation so that they stay timed.
if {$sdc_mode eq "shift"} {
    set scan_budget 10.0
} else {
    set scan_budget 2.0
}

set clk_scan_inputs  {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend clk_scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$clk_edge  -max $scan_budget $clk_scan_inputs
set_input_delay  {*}$clk_edge  -min 0.0          $clk_scan_inputs
set_input_delay  {*}$pclk_edge -max $scan_budget [get_ports {scan_in[18]}]
set_input_delay  {*}$pclk_edge -min 0.0          [get_ports {scan_in[18]}]
set_output_delay {*}$clk_edge  -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_edge  -min 0.0          $clk_scan_outputs
set_output_delay {*}$pclk_edge -max $scan_budget [get_ports {scan_out[18]}]
set_output_delay {*}$pclk_edge -min 0.0          [get_ports {scan_out[18]}]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

set reset_inputs [get_ports {rst_n presetn}]

# rst_n and presetn assert asynchronously and are released through the
# reset synchronizers, so they have no clock. Bound them to one clk period
# and take them out of hold, which a synchronizer does not need.
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------
# clk and pclk crossings
# ------------------------------------------------------------------

# APB requests with their held data, the acknowledge and the out-of-reset
# flag cross between the asynchronous clocks through handshakes and
# synchronizers. Each path is bounded to one clk period, so that held data
# is stable before the synchronized request reads it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# A crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
