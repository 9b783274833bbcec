# ------------------------------------------------------------------
# synth_sky130.tcl    sky130 reference synthesis of wfc_top
# ------------------------------------------------------------------

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out_dir

set pdk_root /opt/pdk
if {[info exists ::env(PDK_ROOT)]} {
    set pdk_root $::env(PDK_ROOT)
}
set kit     $pdk_root/sky130A/libs.ref
set cells   $kit/sky130_fd_sc_hd
set macros  $kit/sky130_sram_macros
set srams   {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}

# ------------------------------------------------------------------
# Libraries, cells first for the units and macros last
# ------------------------------------------------------------------

read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The kit has the SRAM macros at 1.80 V and 25 C only, so every path
# into or out of them is an estimate.
foreach sram $srams {
    read_liberty $macros/lib/${sram}_TT_1p8V_25C.lib
}

read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach sram $srams {
    read_lef $macros/lef/$sram.lef
}

# Scan flops and delay cells are barred as in the main synthesis, and so
# are latches, three-state drivers, the clock gate without a test pin and
# the cells that only layout places.
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlygate*
              sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__dlclkp_*
              sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv*
              sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__macro_sparecell
              sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1

# ------------------------------------------------------------------
# Design rules and registers
# ------------------------------------------------------------------

set_thread_count $threads

# Registers keep their names and polarity and are never merged, as in
# the main synthesis.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n presetn}

# No layout follows this netlist, so it carries its own buffer trees,
# also on nets to many register data and enable pins.
set_layout_estimate -figures {pin_trees 4 hand_over 0}

# ------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------

# The whole design is built flat, partitions included, so that every
# path across a partition boundary is timed.
read_rtl -top wfc_top $sources
read_sdc constraints/wfc_top_sky130.sdc

# The wrappers' clock gates stay as placed, the always-enabled ones too.
set gates [get_cells -hierarchical -quiet *u_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ------------------------------------------------------------------
# Build and reports
# ------------------------------------------------------------------

synthesize -effort medium

write_netlist $out_dir/wfc_top.v

report_results                 > $out_dir/results.txt
report_cell_usage -flat        > $out_dir/cells.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_checks -path_count 20   > $out_dir/paths.txt
report_check_types -violators  > $out_dir/electrical.txt
report_memories                > $out_dir/memories.txt
report_self_check              > $out_dir/self_check.txt

# ------------------------------------------------------------------
# SRAM paths
# ------------------------------------------------------------------

set sram_cells [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
set read_pins  [get_pins -quiet -of_objects $sram_cells -filter "direction == output"]
set input_pins [get_pins -quiet -of_objects $sram_cells -filter "direction == input"]

report_checks -through $read_pins -path_count 4 > $out_dir/sram_read.txt
report_checks -to $input_pins -path_count 4     > $out_dir/sram_input.txt

# Worst setup slack through the read data pins and into the macros,
# and the worst slew at the address and mask pins against their limit
set read_slack  1e30
set input_slack 1e30
set pin_slew    0.0
set slow_pins   0
foreach pin $read_pins {
    set read_slack [expr {min($read_slack, [get_property $pin slack_max])}]
}
foreach pin $input_pins {
    set name [get_full_name $pin]
    if {[regexp {/clk[01]$} $name]} {
        continue
    }
    set input_slack [expr {min($input_slack, [get_property $pin slack_max])}]
    if {[regexp {/(addr|wmask)[01]} $name]} {
        set slew [get_property $pin slew_max]
        set pin_slew [expr {max($pin_slew, $slew)}]
        if {$slew > 0.04} {
            incr slow_pins
        }
    }
}

# ------------------------------------------------------------------
# Mapping check on the written netlist
# ------------------------------------------------------------------

# Every instance in the netlist file must be a cell or macro of the
# libraries read. Anything else (a generic gate, a black box or a left
# module) counts as unmapped and fails the run.
set netlist [open $out_dir/wfc_top.v r]
set text    [read $netlist]
close $netlist

set instances 0
set unmapped  {}
foreach line [split $text \n] {
    if {![regexp {^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\($} $line -> master]} {
        continue
    }
    incr instances
    if {![llength [get_lib_cells -quiet $master]]} {
        lappend unmapped $master
    }
}

# ------------------------------------------------------------------
# Layout estimate
# ------------------------------------------------------------------

# The clock counts as met by the layout estimate, which places the cells
# roughly and adds the clock tree and port buffers. The path report above
# sizes every wire by fan-out over the whole die, 92% of which is SRAM,
# so it is kept beside the estimate as a pessimistic bound.
set estimate [open $out_dir/estimate.txt r]
set slacks   [regexp -all -inline -line {^Path from .* slack (-?[0-9.]+)$} [read $estimate]]
close $estimate

set estimate_slack 1e30
foreach {line slack} $slacks {
    set estimate_slack [expr {min($estimate_slack, $slack)}]
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

# A black box has no area, and the mapping check below reports it.
set area       0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set cell_area [get_property $cell area]
    if {[string is double -strict $cell_area]} {
        set area [expr {$area + $cell_area}]
    }
}
foreach cell $sram_cells {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
}

set registers 0
foreach cell [all_registers -cells] {
    if {![string match sky130_sram_* [get_property $cell ref_name]]} {
        incr registers
    }
}

set report_slack [worst_slack -max]

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-34s %12d"   "instances in netlist"               $instances]
puts $summary [format "%-34s %12d"   "unmapped instances"                 [llength $unmapped]]
puts $summary [format "%-34s %12d"   "registers"                          $registers]
puts $summary [format "%-34s %12d"   "SRAM macros"                        [llength $sram_cells]]
puts $summary [format "%-34s %12.0f" "area um2"                           $area]
puts $summary [format "%-34s %12.0f" "standard-cell area um2"             [expr {$area - $macro_area}]]
puts $summary [format "%-34s %12.3f" "worst slack, layout estimate ns"    $estimate_slack]
puts $summary [format "%-34s %12.3f" "worst slack, path report ns"        $report_slack]
puts $summary [format "%-34s %12.3f" "total negative, path report ns"     [total_negative_slack -max]]
puts $summary [format "%-34s %12.3f" "SRAM read slack ns (estimate)"      $read_slack]
puts $summary [format "%-34s %12.3f" "SRAM input slack ns (estimate)"     $input_slack]
puts $summary [format "%-34s %12.3f" "SRAM address slew ns"               $pin_slew]
puts $summary [format "%-34s %12d"   "SRAM pins over 0.04 ns"             $slow_pins]
foreach master [lsort -unique $unmapped] {
    puts $summary "unmapped: $master"
}
close $summary

# A netlist with unmapped instances, or one that misses the clock by the
# layout estimate, fails. So does a report that could not be read.
if {[llength $unmapped] || !$instances || ![llength $slacks] || $estimate_slack < 0.0} {
    puts stderr "reference synthesis failed: [llength $unmapped] unmapped instances, layout estimate slack $estimate_slack ns"
    exit 1
}
