include = "signoff/abraxas_acq_1_1.base.toml"
name = "abraxas_acq-1.1"

# the extra rules take about two hours on this layout
patience = 9

[decks]
extra_rules = true
