# ------------------------------------------------------------------
# wfc_top.toml    Top configuration with density rules
# ------------------------------------------------------------------

include = "signoff/wfc_top.toml"
name    = "wfc_top-density"

[decks]
density = true
