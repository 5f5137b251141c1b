DESIGN = abraxas_acq
NETLIST = build/synth/$(DESIGN).v
SDC = constraints/func.sdc
FLOW_DIR = build/flow
THREADS ?= 8
TAPS ?=
CORE_TRUNK ?= 1
export CORE_TRUNK
# share of the paths with slack on which the ECO stage recovers power (percent, 0 for none)
ECO_RECOVER_POWER ?= 100
export ECO_RECOVER_POWER
