SIGNOFF_CONFIG ?= signoff/$(DESIGN)_2_3.toml
SIGNOFF_OUT ?= build/signoff/full
OWN_CHECKS = check_flow equivalence clock_report gray_report check_floorplan check_scan check_trunk scan_sim fourstate \
  unit_tests check_macro_inputs check_tm2 check_power_sources check_current_density_bad hold_cells hold_cells_bad \
  check_scan_enable_bad check_flow_shift_bad

.PHONY: signoff own_checks layout_picture spare_picture

# the project's own checks on the final layout; each runs even when an earlier one fails
own_checks: gds
	$(MAKE) -k $(OWN_CHECKS)

# The whole sign-off, from the RTL to the GDS: the own checks and the sign-off command both run, and the
# target fails when either does. The command records its main figures in runs/signoff.csv. The current
# density check reads the command's supply currents, so it runs last.
signoff: gds
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@status=0; \
	$(MAKE) -k $(OWN_CHECKS) 2>&1 | tee $(SIGNOFF_OUT)_own_checks.log || status=1; \
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log; \
	tail -n 1 $(SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS' || status=1; \
	$(MAKE) check_current_density SIGNOFF_OUT=$(SIGNOFF_OUT) 2>&1 | tee -a $(SIGNOFF_OUT)_own_checks.log || status=1; \
	[ $$status -eq 0 ] && echo "make signoff: own checks and sign-off passed" || echo "make signoff: FAILED"; \
	exit $$status

# the picture in the README, from the routed layout (ImageMagick scales it)
layout_picture: gds
	$(MAKE) picture STAGE=final
	convert $(FLOW_DIR)/final.png -resize 640x -colors 64 doc/images/layout_routed.png

# the same picture with a circle round each spare group
spare_picture: gds
	$(MAKE) picture STAGE=final
	$(PYTHON) scripts/spare_marks.py $(FLOW_DIR)/final.def --width 1200 --output $(FLOW_DIR)/spare_marks.txt
	convert $(FLOW_DIR)/final.png -fill none -stroke '#ff2020' -strokewidth 3 -draw "$$(cat $(FLOW_DIR)/spare_marks.txt)" \
	  -resize 800x -colors 64 doc/images/layout_spares.png
