SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_CONFIG ?= signoff/$(DESIGN)_1_1.toml
OWN_CHECKS = check_flow equivalence clock_report gray_report check_floorplan check_trunk scan_sim fourstate \
  unit_tests check_macro_inputs check_tm2

.PHONY: signoff own_checks release_checks layout_picture

# the project's own checks on the released layout; each runs even when an earlier one fails
own_checks: gds
	$(MAKE) -k $(OWN_CHECKS)

# The own checks of release 1.1 run in the patched copy of the sources, on the patched layout. The
# floorplan check reads the released placed database, which the patch leaves in place (the frozen
# check of sign-off holds every cell of it), since it traces the chains through placed cells only.
# The scan shift runs on the patched layout with the released chains, which the patch keeps.
CHECKS ?= $(OWN_CHECKS)
RELEASE_CHECK_VARS = FLOW_DIR=$(CURDIR)/$(ECO_DIR) NETLIST=$(CURDIR)/$(ECO_NETLIST) THREADS=$(THREADS) \
  FLOORPLAN_DB=$(CURDIR)/$(FLOW_DIR)/detail_place.odb SCAN_DB=$(CURDIR)/$(ECO_DIR)/final.odb \
  SCAN_CHAIN_REPORT=$(CURDIR)/$(FLOW_DIR)/scan_chains.txt ROUTE_LOG=$(CURDIR)/$(ECO_DIR)/eco_patch.log \
  ROUTE_REPORT=$(CURDIR)/$(ECO_DIR)/patch_drc.rpt
RELEASE_BUILT = $(addprefix -o $(CURDIR)/,$(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(ECO_NETLIST) \
  $(FLOW_DIR)/detail_place.odb)

release_checks: eco_gds
	$(MAKE) -C $(ECO_SRC) -k $(RELEASE_CHECK_VARS) $(RELEASE_BUILT) $(CHECKS)

# The whole sign-off of release 1.1, from the RTL to the GDS: the released layout, its functional
# patch, the own checks and the sign-off command, and the target fails when either fails. The command
# records its main figures in runs/signoff.csv.
signoff: eco_gds
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@status=0; \
	$(MAKE) release_checks 2>&1 | tee $(SIGNOFF_OUT)_own_checks.log || status=1; \
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log; \
	tail -n 1 $(SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS' || status=1; \
	[ $$status -eq 0 ] && echo "make signoff: own checks and sign-off passed" || echo "make signoff: FAILED"; \
	exit $$status

# the picture in the README, from the routed layout (ImageMagick scales it)
layout_picture: eco_gds
	$(MAKE) picture STAGE=final FLOW_DIR=$(ECO_DIR) -o $(ECO_DIR)/final.odb
	convert $(ECO_DIR)/final.png -resize 640x -colors 64 doc/images/layout_routed.png
