# ------------------------------------------------------------------
# wfc_quad.toml    Partition sign-off configuration
# ------------------------------------------------------------------

include = "signoff/wfc_quad.limits.toml"
design  = "designs/wfc_quad.json"

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

[files]
synth = "build/synth/wfc_quad/wfc_quad.v"
def   = "build/flow/quad/12_eco.def"
gds   = "build/flow/quad/wfc_quad.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wfc_quad.sdc"]
vars = { WFC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/wfc_quad.sdc"]
vars = { WFC_MODE = "shift" }

# ------------------------------------------------------------------
# Boundary budgets, both modes
# ------------------------------------------------------------------

# The ADC path gets the top's 1.2 ns on top of the 4.4 ns outside.
[[timing.port]]
name     = "adc_*"
input_ns = [0.0, 5.6]

# Every other port meets a flop of the top's slice.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# The output banks are outside the partition, in the top that its bench runs.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

# The top's reset synchronizers take the scan bypass, so the partition
# reads no scan_mode. The port stays, so that the partition and the top
# keep one set of scan ports.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the scan reset bypass is in the top's reset synchronizers; the partition keeps the port with the other scan ports"

# ------------------------------------------------------------------
# Goals of release 2.0
# ------------------------------------------------------------------

# Power of the partition's sign-off run, on its own workload. Release
# 1.1 drew 23.26 mW there.
[[goal]]
figure = "power_mw"
max    = 21.5
