PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_DIR ?= build/checks
SIGNOFF_OUT ?= build/signoff/full

.PHONY: power_sources check_power_sources check_current_density check_current_density_bad

# feed points of sign-off's IR drop, where the chip's TopMetal2 straps cross the TopMetal1 straps
POWER_SOURCES = signoff/$(DESIGN).sources.toml

power_sources: $(FLOW_DIR)/final.odb
	$(PYTHON) scripts/power_sources.py $(FLOW_DIR)/final.def --output $(POWER_SOURCES)

# The straps come from the floorplan and grid scripts, so the committed file holds while they are unchanged.
check_power_sources: $(FLOW_DIR)/final.odb
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/power_sources.py $(FLOW_DIR)/final.def --output $(CHECK_DIR)/$(DESIGN).sources.toml
	@if diff -u $(POWER_SOURCES) $(CHECK_DIR)/$(DESIGN).sources.toml > $(CHECK_DIR)/power_sources.diff; then \
	  echo "check_power_sources: PASS, $(POWER_SOURCES) matches $(FLOW_DIR)/final.def"; \
	else \
	  head -n 20 $(CHECK_DIR)/power_sources.diff; \
	  echo "check_power_sources: FAIL, $(POWER_SOURCES) differs from the straps of $(FLOW_DIR)/final.def"; \
	  exit 1; \
	fi

# supply current density of the last sign-off run against the kit's DC limits
KIT_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
GRID_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  RM_IHPSG13_1P_512x32_c2_bm_bist.lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef)
CURRENT_DEF ?= $(FLOW_DIR)/final.def
CURRENT_CASE = tests/cases/current_density

check_current_density:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/check_current_density.py $(SIGNOFF_OUT)/ir --def $(CURRENT_DEF) \
	  --lef $(KIT_TECH_LEF) $(addprefix --lef ,$(GRID_LEFS)) 2>&1 | tee $(CHECK_DIR)/current_density.log

# passes only when the check finds the one segment over its limit in the case (exit status 1)
check_current_density_bad:
	@status=0; \
	$(PYTHON) scripts/check_current_density.py $(CURRENT_CASE) --def $(CURRENT_CASE)/layout.def \
	  --lef $(KIT_TECH_LEF) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "check_current_density_bad: PASS, the check failed on $(CURRENT_CASE)"; \
	else \
	  echo "check_current_density_bad: FAIL, the check gave exit status $$status on $(CURRENT_CASE), where 1 is expected"; \
	  exit 1; \
	fi
