include = "signoff/abraxas_acq.base.toml"
name = "abraxas_acq"

# the extra rules take about three hours on this layout
patience = 9

[decks]
extra_rules = true
