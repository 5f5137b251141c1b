include = "signoff/abraxas_acq.base.toml"
name = "abraxas_acq-2.0"
patience = 3

# The kit's extra DRC rules run on one core for over an hour at this size, and
# a release leaves them out above 10,000 cells; the main rules still run.
[decks]
extra_rules = false

[[goal]]
figure = "power_mw"
max = 100
