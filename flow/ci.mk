include tools/equivalence.mk

.PHONY: check_flow equivalence

# the routed design against its constraints, supplies, routes, router violations and slack,
# with the misses that signoff/pending lists reported but not failed
check_flow: $(FLOW_DIR)/final.odb
	$(FLOW_ENV) $(PNR) -exit scripts/check_flow.tcl 2>&1 | tee $(FLOW_DIR)/check_flow.log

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
