# ------------------------------------------------------------------
# wfc_top.e1.toml    Top views and frozen layout of the ECO E1
# ------------------------------------------------------------------

# The patched design, its synthesis, and the ECO stage's layout on the
# routed top of release 1.0
design = "designs/wfc_top_e1.json"

[files]
synth = "build/eco/e1/synth/wfc_top.v"
def   = "build/eco/e1/flow/13_e1.def"
gds   = "build/eco/e1/flow/wfc_top.gds"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------

[frozen]
start  = "build/flow/top/12_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_16371_", "_16373_", "_16374_", "_16375_", "_16382_", "_16383_", "_29169_", "rebuffer2315"]
reason = "the logic that fed only the old cones of the changed registers is removed once they take the patch's nets (build/eco/e1/flow/reports/13_e1_changes.rpt)"

# Bounds from the changed cones before the run (build/eco/e1/patch.json):
# replacing them whole would add the 57 cells of the new cones, remove the
# 74 cells of the database's cones and reroute the 188 nets that either
# touches.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 57

[[goal]]
figure = "cells_removed"
max    = 74

[[goal]]
figure = "nets_rerouted"
max    = 188
