# power and IR drop at the corner of highest power (fast, 1.32 V), for signoff run --only power,ir
include = ["signoff/abraxas_acq.base.toml", "signoff/abraxas_acq.sources.toml"]
name = "abraxas_acq-2.3-power-fast"

[power]
corner = "fast_1p32V_m40C"
