include tools/equivalence.mk

.PHONY: check_flow check_flow_shift_bad equivalence

# the routed design against its constraints, supplies, routes, router violations and slack,
# with the misses that signoff/pending lists reported but not failed
check_flow: $(FLOW_DIR)/final.odb
	$(FLOW_ENV) $(PNR) -exit scripts/check_flow.tcl 2>&1 | tee $(FLOW_DIR)/check_flow.log

# The scan links are held only by the shift mode's hold checks, so check_flow must fail on a copy of the
# routed design with one link's hold-repair cells taken out, on shift hold alone.
SHIFT_HOLD_CASE = tests/cases/shift_hold_cut
SHIFT_HOLD_DIR = $(CHECK_DIR)/shift_hold_cut

check_flow_shift_bad: $(FLOW_DIR)/final.odb
	@mkdir -p $(SHIFT_HOLD_DIR)
	$(FLOW_ENV) CHECK_DB=$(FLOW_DIR)/final.odb CHECK_SPEF=$(FLOW_DIR)/final.spef CASE_DB=$(SHIFT_HOLD_DIR)/cut.odb \
	  $(PNR) -exit $(SHIFT_HOLD_CASE)/cut.tcl > $(SHIFT_HOLD_DIR)/cut.log 2>&1 \
	  || { tail -n 5 $(SHIFT_HOLD_DIR)/cut.log; exit 1; }
	@grep '^shift hold case:' $(SHIFT_HOLD_DIR)/cut.log
	@status=0; $(FLOW_ENV) CHECK_DB=$(SHIFT_HOLD_DIR)/cut.odb CHECK_SPEF=$(FLOW_DIR)/final.spef \
	  $(PNR) -exit scripts/check_flow.tcl > $(SHIFT_HOLD_DIR)/check_flow.log 2>&1 || status=$$?; \
	grep '^FAIL' $(SHIFT_HOLD_DIR)/check_flow.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL flow_slack_shift: hold slack in shift at the fast corner' $(SHIFT_HOLD_DIR)/check_flow.log \
	  && ! grep '^FAIL' $(SHIFT_HOLD_DIR)/check_flow.log | grep -qv '^FAIL flow_slack_shift: hold'; then \
	  echo "check_flow_shift_bad: PASS, check_flow failed on shift hold alone"; \
	else \
	  echo "check_flow_shift_bad: FAIL, exit status $$status, where failed shift hold and nothing else is expected"; \
	  exit 1; \
	fi

# the last netlist of the flow against the RTL
EQ_DIR ?= $(FLOW_DIR)/equivalence
FINAL_NETLIST = $(FLOW_DIR)/final.v
SCAN_OUT_PORT = scan_out

equivalence: $(FLOW_DIR)/final.odb
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in

	printf '%s\n' 'source flow/settings.tcl' 'read_db $(FLOW_DIR)/final.odb' \
	  'write_verilog -remove_cells [concat $$fill_cells $$antenna_diode] $(FINAL_NETLIST)' > $(EQ_DIR)/final_netlist.tcl
	$(FLOW_ENV) $(PNR) -exit $(EQ_DIR)/final_netlist.tcl > $(EQ_DIR)/final_netlist.log 2>&1 \
	  || { cat $(EQ_DIR)/final_netlist.log; exit 1; }

# The stitched chains have no counterpart in the RTL, so the scan outputs become wires in the copy that is
# compared, and the reference is written without them.
	sed -e '/^module/,/);/{/^ *$(SCAN_OUT_PORT),$$/d}' -e 's/^ *output \(.*\) $(SCAN_OUT_PORT);/ wire \1 $(SCAN_OUT_PORT);/' \
	  $(FINAL_NETLIST) > $(EQ_DIR)/in/netlist.v
	@if sed -n '/^module/,/);/p' $(EQ_DIR)/in/netlist.v | grep -qw $(SCAN_OUT_PORT) \
	  || ! grep -q '^ *wire .* $(SCAN_OUT_PORT);' $(EQ_DIR)/in/netlist.v; then \
	  echo "equivalence: $(SCAN_OUT_PORT) is still a port of $(EQ_DIR)/in/netlist.v"; exit 1; \
	fi
	$(call run_reference,$(EQ_DIR)/in/reference.v,$(EQ_DIR)/reference.log)

# The routed netlist is far from the last inner stage of synthesis, so the synthesized netlist is added to
# the stages as a last step between them.
	cp -r $(dir $(NETLIST))stages $(EQ_DIR)/in/stages
	cp $(NETLIST) $(EQ_DIR)/in/stages/synthesized.v
	$(call add_hint_step,$(EQ_DIR)/in/stages,synthesized,synthesized.v)

	$(call make_job,$(EQ_DIR)/job.yaml)
	$(call run_equivalence,$$(readlink -f $(EQ_DIR)))
