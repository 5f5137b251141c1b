include = "signoff/abraxas_acq.common.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "build/synth/abraxas_acq.v"
def = "$flow/final.def"
gds = "$flow/final.gds"
