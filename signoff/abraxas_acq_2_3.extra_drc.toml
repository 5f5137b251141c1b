include = "signoff/abraxas_acq.base.toml"
name = "abraxas_acq-2.3"

# the extra rules take about two hours on this layout
patience = 9

[decks]
extra_rules = true
