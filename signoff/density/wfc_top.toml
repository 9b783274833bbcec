# ------------------------------------------------------------------
# wfc_top.toml    Top configuration with density rules
# ------------------------------------------------------------------

include = "signoff/wfc_top.toml"

[decks]
density = true
