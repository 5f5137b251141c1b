# Release 1.1: the released layout with a functional patch of the RTL changes in eco/

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_NETLIST = $(ECO_DIR)/synth/$(DESIGN).v
ECO_COPIED = Makefile design.json constraints flow model rtl scripts signoff tb tests tools
ECO_UNITS = g_lane_buffer[*].u_lane_buffer.* u_sequencer.*
ECO_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBERTY = $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
  $(ECO_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: eco_sources eco_synth eco_patch eco_layout eco_gds

eco_sources: $(ECO_SRC)/design.json
eco_synth: $(ECO_NETLIST)
eco_patch: $(ECO_DIR)/patch.odb
eco_layout: $(ECO_DIR)/final.odb
eco_gds: $(ECO_DIR)/final.gds

# A copy of the sources with the patches applied; the released sources stay as they are, so that the
# released layout is rebuilt from them. Sign-off reads the copy through a file list of its own.
$(ECO_SRC)/design.json: FORCE
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco_sources: $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_DIR)/design.json
	@echo "eco_sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

$(ECO_NETLIST): $(ECO_SRC)/design.json
	$(call step,eco_synth,tools/synth.tcl $(ECO_SRC)/rtl/files.f $(addprefix $(ECO_SRC)/,$(RTL_FILES)) $(SDC),\
	  $(run_eco_synth),TAPS=$(TAPS))

# the changed cones, by comparing the released netlist with the new one
$(ECO_DIR)/cones.tcl: $(NETLIST) $(ECO_NETLIST) FORCE
	$(call step,eco_cones,scripts/eco_cones.py $(NETLIST) $(ECO_NETLIST),\
	  $(PYTHON) scripts/eco_cones.py $(NETLIST) $(ECO_NETLIST) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  $(addprefix --unit ,$(ECO_UNITS)) --tcl $@ --report $(ECO_DIR)/cones.rpt,$(ECO_UNITS))

$(ECO_DIR)/patch.odb: $(FLOW_DIR)/final.odb $(ECO_DIR)/cones.tcl FORCE
	$(call step,eco_patch,flow/eco_patch.tcl flow/rc.tcl flow/settings.tcl $(SDC) $(ECO_DIR)/cones.tcl \
	  $(FLOW_DIR)/final.odb.sum,$(call run_eco_stage,eco_patch))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/patch.odb FORCE
	$(call step,eco_repair,flow/eco.tcl $(ECO_HOOK) flow/rc.tcl flow/settings.tcl $(SDC) $(ECO_DIR)/patch.odb.sum,\
	  $(call run_eco_stage,eco))

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.odb FORCE
	$(call step,eco_final,flow/final.tcl flow/rc.tcl flow/settings.tcl $(SDC) $(ECO_DIR)/eco.odb.sum,\
	  $(call run_eco_stage,final))

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb FORCE
	$(call step,eco_gds,scripts/merge_gds.py $(ECO_DIR)/final.odb.sum,\
	  $(KLAYOUT) -zz -r scripts/merge_gds.py -rd input_def=$(ECO_DIR)/final.def -rd output_gds=$@ 2>&1 \
	  | tee $(ECO_DIR)/gds.log)

# hand-off views of the patched layout, made and checked as those of the released one
VIEW_TARGETS ?= views
RELEASE_VIEW_VARS = FLOW_DIR=$(ECO_DIR) NETLIST=$(ECO_NETLIST) VIEWS_DIR=$(ECO_DIR)/views \
  VIEWS_WORK=$(ECO_DIR)/views_work BROKEN_VIEWS=$(ECO_DIR)/views_broken

.PHONY: release_views

release_views: eco_gds
	$(MAKE) $(RELEASE_VIEW_VARS) $(VIEW_TARGETS)
