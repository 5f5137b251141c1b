DESIGN = abraxas_acq
NETLIST = build/synth/$(DESIGN).v
SDC = constraints/func.sdc
FLOW_DIR = build/flow
THREADS ?= 8
TAPS ?=
CORE_TRUNK ?= 1
export CORE_TRUNK
# share of the paths with slack on which the ECO stage recovers power (percent, 0 for none); run 22
# measured under 0.1 mW for 1,500 to 2,200 resized cells, so it is off
ECO_RECOVER_POWER ?= 0
export ECO_RECOVER_POWER
