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

# hold-repair cells of the routed design by the pins that end their chains, by unit, and by the mode
# whose hold checks fail without them
HOLD_DB ?= $(FLOW_DIR)/final.odb
HOLD_SPEF ?= $(FLOW_DIR)/final.spef
HOLD_CASE = tests/cases/hold_cells_bad

.PHONY: hold_cells hold_cells_bad

run_hold_cells = $(FLOW_ENV) MODE=$(1) MODE_SDC=$(2) HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) CHECK_DIR=$(CHECK_DIR) \
  $(PNR) -exit scripts/hold_cells.tcl < /dev/null 2>&1 | tee $(CHECK_DIR)/hold_cells_$(1).log

hold_cells:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/hold_cells_func.dat $(CHECK_DIR)/hold_cells_shift.dat $(CHECK_DIR)/hold_cells.rpt $(CHECK_DIR)/hold_cells.csv
	$(call run_hold_cells,func,$(SDC))
	$(call run_hold_cells,shift,$(SHIFT_SDC))
	$(call run_hold_cells,summary,)

# passes only when the script stops on the case's hold cell that drives no load (exit status 1)
hold_cells_bad:
	@mkdir -p $(CHECK_DIR)/hold_cells_bad
	@status=0; \
	$(FLOW_ENV) MODE=func MODE_SDC=$(HOLD_CASE)/constraints.sdc HOLD_DB=$(HOLD_CASE)/netlist.v \
	  HOLD_SPEF=$(HOLD_CASE)/parasitics.spef HOLD_TOP=hold_case CHECK_DIR=$(CHECK_DIR)/hold_cells_bad \
	  $(PNR) -exit scripts/hold_cells.tcl < /dev/null > $(CHECK_DIR)/hold_cells_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^hold cells: FAIL, hold2 (sg13g2_dlygate4sd3_1) drives no load' $(CHECK_DIR)/hold_cells_bad.log; then \
	  echo "hold_cells_bad: PASS, the script stopped on hold2 of $(HOLD_CASE)"; \
	else \
	  tail -n 5 $(CHECK_DIR)/hold_cells_bad.log; \
	  echo "hold_cells_bad: FAIL, exit status $$status on $(HOLD_CASE), where 1 and a hold cell that drives no load are expected"; \
	  exit 1; \
	fi

# The functional constraints cut hold into the scan data pins on the premise that every scan enable is on
# the scan_en tree; the floorplan check's scan_enable item must fail on a copy with one enable tied high.
SCAN_ENABLE_CASE = tests/cases/scan_enable_cut

.PHONY: check_scan_enable_bad

check_scan_enable_bad: $(FLOW_DIR)/final.odb
	@mkdir -p $(CHECK_DIR)/scan_enable_cut
	$(FLOW_ENV) CHECK_DB=$(FLOW_DIR)/final.odb CASE_DB=$(CHECK_DIR)/scan_enable_cut/cut.odb \
	  $(PNR) -exit $(SCAN_ENABLE_CASE)/cut.tcl > $(CHECK_DIR)/scan_enable_cut/cut.log 2>&1 \
	  || { tail -n 5 $(CHECK_DIR)/scan_enable_cut/cut.log; exit 1; }
	@status=0; CHECK_ITEMS=scan_enable $(call run_check,$(CHECK_DIR)/scan_enable_cut/cut.odb,$(CHECK_DIR)/scan_enable_cut/check.log) \
	  > /dev/null || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL scan_enable: 1 scan flops whose SCE' $(CHECK_DIR)/scan_enable_cut/check.log; then \
	  echo "check_scan_enable_bad: PASS, the floorplan check failed on one tied scan enable"; \
	else \
	  echo "check_scan_enable_bad: FAIL, exit status $$status, where a failed scan_enable item is expected"; \
	  exit 1; \
	fi
