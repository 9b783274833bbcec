# ------------------------------------------------------------------
# wfc_top.limits.toml    Top-level limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Planned size of the top's own logic. The size check allows 1.5 times
# this, which puts the ceiling at 24,000 cells, twice the estimate of 12,000.
cells = 16000

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# 3% static drop per rail, shared as 1% here and 2% in each partition.
[limits]
ir_drop_pct = 1.0

# ------------------------------------------------------------------
# Routing: signals up to TopMetal1, grid on TopMetal2
# ------------------------------------------------------------------

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 9.71
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.29]

# ------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------

[[timing.port]]
name      = "adc_*"
modes     = ["func"]
input_ns  = [0.0, 4.4]

[[timing.port]]
name      = "evt_*"
modes     = ["func"]
input_ns  = [0.0, 3.9]

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

# The trigger block is far away, so the pass-through bus has 5.3 ns
# outside the block at both ends.
[[timing.port]]
name      = "trig_*"
modes     = ["func"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ------------------------------------------------------------------
# Throughput goals, from the workload run of the top-level testbench
# ------------------------------------------------------------------

# Mean cycles between taken event starts, 64-sample ROI on 16 channels
[[goal]]
figure = "bench_event_cycles"
max    = 128

# Raw ROI bits over coded ROI bits of the same workload
[[goal]]
figure = "bench_compression_ratio"
min    = 2.0

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

# 4788.96 x 1950.48 um (2.46:1), four partitions in a row along the
# south edge. The chip reserves this rectangle for the block.
[[goal]]
figure = "die_area_um2"
min    = 9331000
max    = 9350000
