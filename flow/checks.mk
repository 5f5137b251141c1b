CHECK_DIR = build/checks
PYTHON ?= $(or $(PYTHON_EXE),python3)

-include tools/fourstate.mk
include tools/unit.mk

.PHONY: fourstate check_tm2 check_macro_inputs

# control outputs after reset, in four states
FOURSTATE_FILES ?= rtl/files.f

fourstate:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/fourstate.log
	$(call run_fourstate,$(FOURSTATE_FILES),$(CHECK_DIR)/fourstate.log)
	@grep -q '^fourstate: PASS' $(CHECK_DIR)/fourstate.log

# TopMetal2 wide-line spacing and shape count on the final layout
TM2_GDS ?= $(FLOW_DIR)/final.gds
TM2_TOP ?= $(DESIGN)

check_tm2:
	@mkdir -p $(CHECK_DIR)/tm2
	$(PYTHON) scripts/check_tm2_spacing.py --self-test $(CHECK_DIR)/tm2
	$(PYTHON) scripts/check_tm2_spacing.py $(TM2_GDS) --top $(TM2_TOP) --report $(CHECK_DIR)/tm2.rpt

# no asynchronous reset or set on registers in the fan-in of macro inputs
MACRO_NETLIST ?= $(NETLIST)

check_macro_inputs: $(MACRO_NETLIST)
	@mkdir -p $(CHECK_DIR)
	FLOW_DIR=$(FLOW_DIR) CHECK_NETLIST=$(MACRO_NETLIST) CHECK_REPORT=$(CHECK_DIR)/macro_inputs.rpt \
	  $(OPENROAD) scripts/check_macro_inputs.tcl < /dev/null 2>&1 | tee $(CHECK_DIR)/macro_inputs.log

# the layers that differ between a released GDS and the final one, for a mask order; fails where a
# layer below Metal1 differs
MASK_BEFORE ?=
MASK_AFTER ?= $(FLOW_DIR)/final.gds

.PHONY: mask_list

mask_list:
	@test -n "$(MASK_BEFORE)" || { echo "mask_list: give MASK_BEFORE, the GDS of the release before"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/mask_list.py $(MASK_BEFORE) $(MASK_AFTER) $(CHECK_DIR)/mask_list.txt --threads $(THREADS)
