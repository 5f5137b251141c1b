DESIGN = abraxas_acq
NETLIST = build/synth/$(DESIGN).v
SDC = constraints/func.sdc
FLOW_DIR = build/flow
THREADS ?= 8
TAPS ?=
CORE_TRUNK ?= 1
export CORE_TRUNK
