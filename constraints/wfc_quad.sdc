# ------------------------------------------------------------------
# wfc_quad.sdc    Partition constraints, modes func and shift
# ------------------------------------------------------------------

# Mode from WFC_MODE, a Tcl or environment variable, func by default
set sdc_mode func
if {[info exists ::WFC_MODE]} {
    set sdc_mode $::WFC_MODE
} elseif {[info exists ::env(WFC_MODE)]} {
    set sdc_mode $::env(WFC_MODE)
}

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
    set clk_period 40.0
} else {
    set clk_period 9.71
}

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 0.29 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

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

# ------------------------------------------------------------------
# Ports, against the mean clock arrival at the registers
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# ADC inputs get 4.4 ns outside the block and 1.2 ns for the top's port buffer and wire.
set adc_inputs [get_ports {adc_sample[*] adc_cell[*] adc_valid[*]}]
set_input_delay {*}$clk_edge -max 5.6 $adc_inputs
set_input_delay {*}$clk_edge -min 0.0 $adc_inputs

# Every other port meets a flop in the top's slice
set top_inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    if {![string match adc_* $name] && $name ni {scan_en scan_mode}} {
        lappend top_inputs $port
    }
}
set_input_delay  {*}$clk_edge -max 4.0 $top_inputs
set_input_delay  {*}$clk_edge -min 0.0 $top_inputs
set_output_delay {*}$clk_edge -max 4.0 [all_outputs]
set_output_delay {*}$clk_edge -min 0.0 [all_outputs]
