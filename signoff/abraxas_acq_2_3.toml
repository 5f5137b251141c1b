# the IR drop is measured from the feed points of the chip's TopMetal2 straps (integration notes, Power)
include = ["signoff/abraxas_acq.base.toml", "signoff/abraxas_acq.sources.toml"]
name = "abraxas_acq-2.3"
patience = 3

# The kit's extra DRC rules run on one core for over an hour at this size, and
# a release leaves them out above 10,000 cells; the main rules still run.
[decks]
extra_rules = false

# the extra runs count for the development checks of coverage and mutants, not at a release
[[extra_bench]]
top = "abraxas_acq_extra_tb"
files = ["model/abraxas_model.sv", "tb/abraxas_tb_pkg.sv", "tests/bench/abraxas_acq_extra_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=test_clock +verilator+error+limit+100000",
  "+test=core_reset +verilator+error+limit+100000",
  "+test=core_reset +seed=2 +verilator+error+limit+100000 +verilator+rand+reset+2"
]

[[goal]]
figure = "power_mw"
max = 100
