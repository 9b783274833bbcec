# ------------------------------------------------------------------
# wfc_quad.toml    Partition configuration with density rules
# ------------------------------------------------------------------

include = "signoff/wfc_quad.toml"
name    = "wfc_quad-density"

[decks]
density = true
