# ------------------------------------------------------------------
# wfc_top.release.toml    Top views of the release layout
# ------------------------------------------------------------------

design = "designs/wfc_top.json"

[files]
synth = "build/synth/wfc_top/wfc_top.v"
def   = "build/flow/top/12_eco.def"
gds   = "build/flow/top/wfc_top.gds"
