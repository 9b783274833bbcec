# ------------------------------------------------------------------
# synth.tcl    Synthesis of one level at the IHP slow corner
# ------------------------------------------------------------------

lassign $argv top out_dir
set sources [lrange $argv 2 end]
file mkdir $out_dir

set pdk_root /opt/pdk
if {[info exists ::env(PDK_ROOT)]} {
    set pdk_root $::env(PDK_ROOT)
}
set kit     $pdk_root/ihp-sg13g2/libs.ref
set cells   $kit/sg13g2_stdcell
set srams   {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}

# ------------------------------------------------------------------
# Libraries, cells first for the units and macros last
# ------------------------------------------------------------------

read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# The partition's abstract where make names one, else a black box
set abstract [expr {$top eq "wfc_top" && [info exists ::env(WFC_QUAD_LIB)] && $::env(WFC_QUAD_LIB) ne ""}]
if {$abstract} {
    read_liberty $::env(WFC_QUAD_LIB)
    read_lef $::env(WFC_QUAD_LEF)
}

# Scan flops are swapped in by the flow, and delay cells are left for
# hold repair. Enables become clock gates with a test pin, which the flow
# ties to scan_en.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dlygate* sg13g2_dfrbp_2
              sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
              sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_clock_gating -cells sg13g2_slgcp_1

# ------------------------------------------------------------------
# Design rules and registers
# ------------------------------------------------------------------

set_thread_count $threads

# Every register keeps its name and polarity, so that the sign-off
# comparison with the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$top eq "wfc_top"} {
    set_reset_inputs {rst_n presetn}
} else {
    set_reset_inputs rst_n
}

# ------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------

if {$top eq "wfc_top" && !$abstract} {
    read_rtl -top $top -blackbox wfc_quad $sources
} else {
    read_rtl -top $top $sources
}

set WFC_MODE func
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# The wrappers' clock gates stay as placed, the always-enabled ones too.
set gates [get_cells -hierarchical -quiet *u_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ------------------------------------------------------------------
# Build and reports
# ------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/$top.v

report_results                 > $out_dir/results.txt
report_cell_usage -flat        > $out_dir/cells.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_checks -path_count 40   > $out_dir/paths.txt
report_check_types -violators  > $out_dir/electrical.txt
report_memories                > $out_dir/memories.txt
report_self_check              > $out_dir/self_check.txt

# Cell counts with buffers, inverters and ties apart
set buffers   0
set inverters 0
set ties      0
set macros    0
set total     0
foreach cell [get_cells *] {
    incr total
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [string match RM_IHPSG13_* $master] || $master eq "wfc_quad"} {
        incr macros
    } elseif {[string match sg13g2_tie* $master]} {
        incr ties
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    }
}
set registers [llength [all_registers -cells]]
set logic     [expr {$total - $buffers - $ties - $macros}]

set counts [open $out_dir/counts.txt w]
puts $counts [format "%-10s %8d" total     $total]
puts $counts [format "%-10s %8d" logic     $logic]
puts $counts [format "%-10s %8d" registers $registers]
puts $counts [format "%-10s %8d" inverters $inverters]
puts $counts [format "%-10s %8d" buffers   $buffers]
puts $counts [format "%-10s %8d" ties      $ties]
puts $counts [format "%-10s %8d" macros    $macros]
close $counts
