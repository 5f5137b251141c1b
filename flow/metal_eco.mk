# Metal-only ECO: a changed copy of the RTL, synthesized, put onto the spare cells of the routed layout
# in FLOW_DIR, and routed again on the changed nets alone. ECO_NAME names the change, whose patches lie
# in eco/ECO_NAME/ and whose results go to build/ECO_NAME.

PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_NAME ?= drill
ECO_DIR = build/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_NETLIST = $(ECO_DIR)/synth/$(DESIGN).v
ECO_FLOW = $(ECO_DIR)/flow
ECO_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBERTY = $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
  $(ECO_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
# the combinational kinds of a spare group that the cones are mapped onto, and its flip-flops
ECO_KINDS = sg13g2_inv_1 sg13g2_buf_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
  sg13g2_xor2_1 sg13g2_mux2_1
ECO_FLOPS = sg13g2_dfrbp_1 sg13g2_sdfrbp_1

.PHONY: eco_sources eco_synth eco_cones metal_eco metal_eco_gds metal_eco_checks

eco_sources: $(ECO_SRC)/design.json
eco_synth: $(ECO_NETLIST)
eco_cones: $(ECO_DIR)/patch.tcl
metal_eco: $(ECO_FLOW)/final.odb
metal_eco_gds: $(ECO_FLOW)/final.gds

# A copy of the sources with the patches applied; main's sources stay as they are. Sign-off reads the
# copy through a design file of its own.
$(ECO_SRC)/design.json: FORCE
	@test -n "$(ECO_PATCHES)" || { echo "eco_sources: no patch in eco/$(ECO_NAME)"; exit 1; }
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r design.json rtl constraints $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco_sources: $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  design.json $(ECO_SRC) $(ECO_DIR)/design.json
	@sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $(ECO_DIR)/files.f
	@cp $(ECO_DIR)/design.json $@.tmp && mv $@.tmp $@
	@echo "eco_sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

$(ECO_NETLIST): $(ECO_SRC)/design.json
	$(call step,eco_synth,tools/synth.tcl $(ECO_SRC)/rtl/files.f $(addprefix $(ECO_SRC)/,$(RTL_FILES)) $(SDC),\
	  $(run_eco_synth),TAPS=$(TAPS))

# the changed cones, cut at the released nets and mapped onto the spare kinds
$(ECO_DIR)/patch.tcl: $(NETLIST) $(ECO_NETLIST) FORCE
	$(call step,eco_cones,scripts/eco_spares.py $(NETLIST) $(ECO_NETLIST),\
	  $(PYTHON) scripts/eco_spares.py $(NETLIST) $(ECO_NETLIST) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --kinds "$(ECO_KINDS)" --flops "$(ECO_FLOPS)" --tcl $@ --report $(ECO_DIR)/cones.rpt,$(ECO_KINDS) $(ECO_FLOPS))

# the routed layout with the patch on its spares; the start database is copied as DEF for sign-off's
# frozen check
$(ECO_FLOW)/final.odb: $(FLOW_DIR)/final.odb $(ECO_DIR)/patch.tcl FORCE
	@mkdir -p $(ECO_FLOW)
	$(call step,metal_eco,flow/eco_metal.tcl flow/rc.tcl flow/settings.tcl $(SDC) $(SHIFT_SDC) $(ECO_DIR)/patch.tcl \
	  $(FLOW_DIR)/final.odb.sum,\
	  cp $(FLOW_DIR)/final.def $(ECO_DIR)/start.def && \
	  FLOW_DIR=$(ECO_FLOW) THREADS=$(THREADS) SDC=$(SDC) ECO_START=$(FLOW_DIR)/final.odb ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  $(PNR) -exit flow/eco_metal.tcl 2>&1 | tee $(ECO_FLOW)/eco_metal.log)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb FORCE
	$(call step,metal_eco_gds,scripts/merge_gds.py $(ECO_FLOW)/final.odb.sum,\
	  $(KLAYOUT) -zz -r scripts/merge_gds.py -rd input_def=$(ECO_FLOW)/final.def -rd output_gds=$@ 2>&1 \
	  | tee $(ECO_FLOW)/gds.log)

# the project's checks that the change can touch, on the patched layout and the changed RTL: the scan
# chains (unchanged, from the start layout's chain report), the clock trees, and the control outputs
# after reset in four states
metal_eco_checks: metal_eco
	$(MAKE) -o $(ECO_FLOW)/final.odb scan_sim SCAN_DB=$(ECO_FLOW)/final.odb SCAN_DIR=$(ECO_DIR)/scan \
	  SCAN_CHAIN_REPORT=$(FLOW_DIR)/scan_chains.txt
	$(MAKE) -o $(ECO_FLOW)/final.odb clock_report FLOW_DIR=$(ECO_FLOW)
	$(MAKE) fourstate FOURSTATE_FILES=$(ECO_DIR)/files.f CHECK_DIR=$(ECO_DIR)/checks

# the drill: a change of the APB bridge on the spares of the routed layout, with its own testbench run
# on the changed copy and, failing, on main's sources
.PHONY: drill drill_test

drill_test: eco_sources
	$(MAKE) drill_unit_test drill_unit_test_released DRILL_SRC=$(ECO_SRC)

drill: metal_eco_gds metal_eco_checks drill_test
