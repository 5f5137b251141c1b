SYNTH = gatesyn
PNR = laypnr
OPENROAD = openroad
SIM = poppy
EQ = eqcheck

# the router's own repair options for the ECO stage
ECO_HOOK = tools/eco_hook.tcl

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) ECO_HOOK=$(ECO_HOOK)

run_synth = THREADS=$(THREADS) TAPS=$(TAPS) $(SYNTH) tools/synth.tcl build/synth 2>&1 | tee build/synth/synth.log

run_stage = $(FLOW_ENV) $(PNR) -exit flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/$(1).log

run_check = $(FLOW_ENV) CHECK_DB=$(1) $(PNR) -exit scripts/check_floorplan.tcl 2>&1 | tee $(2)

run_picture = QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) DEF=$(1) IMAGE=$(2) WIDTH=1200 \
  $(OPENROAD) -no_init -exit scripts/picture.tcl

# synthesis of a changed copy of the sources for a metal-only ECO, run inside the copy
run_eco_synth = mkdir -p $(ECO_DIR)/synth && (cd $(ECO_SRC) && THREADS=$(THREADS) TAPS=$(TAPS) \
  $(SYNTH) $(CURDIR)/tools/synth.tcl $(CURDIR)/$(ECO_DIR)/synth) 2>&1 | tee $(ECO_DIR)/synth/synth.log

# the tools that the flow calls must be installed
check_tools:
	@for tool in $(SYNTH) $(PNR) $(OPENROAD) $(SIM) $(EQ); do \
	  command -v $$tool >/dev/null || { echo "missing: $$tool"; exit 1; }; \
	done
.PHONY: check_tools
