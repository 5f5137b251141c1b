SCAN_DIR ?= build/scan
SCAN_DB ?= $(FLOW_DIR)/final.odb
SCAN_CHAIN_REPORT ?= $(FLOW_DIR)/scan_chains.txt
SCAN_SEED ?= 1

include tools/scan.mk

.PHONY: scan_sim scan_sim_broken scan_netlist

scan_netlist: $(SCAN_DB)
	@mkdir -p $(SCAN_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_DIR)/netlist.v SCAN_CELLS=$(SCAN_DIR)/cells.v SCAN_MACROS=$(SCAN_DIR)/macros.v \
	  SCAN_CELLS_SCRIPT=$(SCAN_DIR)/cells.ys $(FLOW_ENV) $(PNR) -exit tests/scan/write_netlist.tcl \
	  > $(SCAN_DIR)/netlist.log 2>&1 || { cat $(SCAN_DIR)/netlist.log; exit 1; }
	yosys -q -s $(SCAN_DIR)/cells.ys
	awk 'NR > 1 {print $$1, $$3}' $(SCAN_CHAIN_REPORT) > $(SCAN_DIR)/chains.txt

# every chain of the placed netlist must shift a random stream unchanged
scan_sim: scan_netlist
	printf '%s\n' tests/scan/scan_tb.sv tests/scan/sg13g2_slgcp_1.sv $(SCAN_DIR)/cells.v $(SCAN_DIR)/macros.v \
	  $(SCAN_DIR)/netlist.v > $(SCAN_DIR)/files.f
	$(call run_scan_sim,$(SCAN_DIR)/files.f,$(SCAN_DIR)/chains.txt,$$(grep '^ *sg13g2_sdf' $(SCAN_DIR)/netlist.v | grep -vc ' spare_g'),$(SCAN_DIR)/scan_sim.log)
	@grep -q '^scan shift PASS' $(SCAN_DIR)/scan_sim.log

# the same run on a copy with one flop left out of its chain must fail
scan_sim_broken: scan_netlist
	python3 tests/scan/break_chain.py $(SCAN_DIR)/netlist.v $(SCAN_DIR)/broken.v | tee $(SCAN_DIR)/scan_sim_broken.log
	printf '%s\n' tests/scan/scan_tb.sv tests/scan/sg13g2_slgcp_1.sv $(SCAN_DIR)/cells.v $(SCAN_DIR)/macros.v \
	  $(SCAN_DIR)/broken.v > $(SCAN_DIR)/broken.f
	! { $(call run_scan_sim,$(SCAN_DIR)/broken.f,$(SCAN_DIR)/chains.txt,$$(grep '^ *sg13g2_sdf' $(SCAN_DIR)/broken.v | grep -vc ' spare_g'),$(SCAN_DIR)/broken_run.log); }
	@grep -q '^scan shift FAIL' $(SCAN_DIR)/broken_run.log
	@cat $(SCAN_DIR)/broken_run.log >> $(SCAN_DIR)/scan_sim_broken.log
