# the metal-only ECO drill on release 2.3: the changed RTL's netlist against the patched layout, with
# every cell, filler and tap of the start layout in its place
include = ["signoff/abraxas_acq.common.toml", "signoff/abraxas_acq.sources.toml"]
name = "abraxas_acq-2.3-drill"
design = "build/drill/design.json"
patience = 3

[decks]
extra_rules = false

[files]
synth = "build/drill/synth/abraxas_acq.v"
def = "build/drill/flow/final.def"
gds = "build/drill/flow/final.gds"

[frozen]
start = "build/drill/start.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "a metal-only change: the drill's cells are spares of the start layout, and only wires and vias change"
