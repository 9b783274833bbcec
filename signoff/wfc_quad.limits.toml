# ------------------------------------------------------------------
# wfc_quad.limits.toml    Partition limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Planned size. The size check allows 1.5 times this, which puts the
# ceiling at 36,000 cells, twice the partition estimate of 18,000.
cells = 24000

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# 3% static drop per rail, shared as 2% here and 1% in the top.
[limits]
ir_drop_pct = 2.0

# ------------------------------------------------------------------
# Routing: signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
# ------------------------------------------------------------------

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 9.71
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.29]

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

# 1123.68 x 1553.58 um, sized for 52% utilization of the core less the
# four SRAMs. The top's partition row is built on this outline.
[[goal]]
figure = "die_area_um2"
min    = 1744000
max    = 1747500
