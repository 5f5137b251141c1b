VIEWS_DIR = build/views
VIEWS_WORK = build/views_work
VIEW_NAME = $(VIEWS_DIR)/$(DESIGN)
VIEW_MODES = func shift
VIEW_CORNERS = slow fast
VIEW_FILES = $(addprefix $(VIEW_NAME),.gds .lef .v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) \
  $(VIEW_MODES:%=_%.sdc) _clocks.rpt _gray.rpt)
FINAL_DB = $(FLOW_DIR)/final.odb
FINAL_GDS = $(FLOW_DIR)/final.gds
MODE_SDC_func = $(SDC)
MODE_SDC_shift = $(SHIFT_SDC)

# The port drivers are cells of the slow library, and the timing model would count their delay
# into every arc at both corners, so the models are written from a copy of the constraints without them.
MODEL_SDC = $(VIEWS_WORK)/$(DESIGN)_func_model.sdc

run_view = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEW=$(1) $(2) \
  $(PNR) -exit flow/views.tcl 2>&1 | tee $(VIEWS_WORK)/$(3).log

.PHONY: views view_database view_abstract view_parasitics view_constraints view_models view_reports view_gds

# the views are taken from the routed database as it stands, which make gds builds
view_database:
	@for file in $(FINAL_DB) $(FINAL_GDS); do \
	  [ -s $$file ] || { echo "views: $$file is missing, run make gds first"; exit 1; }; \
	done
	@[ ! $(FINAL_GDS) -ot $(FINAL_DB) ] || { echo "views: $(FINAL_GDS) is older than $(FINAL_DB)"; exit 1; }
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)

view_gds: view_database
	cp $(FINAL_GDS) $(VIEW_NAME).gds

view_abstract: view_database
	rm -f $(VIEW_NAME).lef $(VIEW_NAME).v
	$(call run_view,abstract,,abstract)

view_parasitics: view_database
	rm -f $(VIEW_CORNERS:%=$(VIEW_NAME)_%.spef)
	$(call run_view,parasitics,,parasitics)

# constraints by mode that name no file outside the views
view_constraints: view_parasitics
	rm -f $(VIEW_MODES:%=$(VIEW_NAME)_%.sdc)
	$(foreach mode,$(VIEW_MODES),$(call run_view,constraints,MODE=$(mode) MODE_SDC=$(MODE_SDC_$(mode)),constraints_$(mode)) && ) true

view_models: view_constraints
	rm -f $(VIEW_CORNERS:%=$(VIEW_NAME)_%.lib)
	sed '/^[[:space:]]*set_driving_cell/d' $(VIEW_NAME)_func.sdc > $(MODEL_SDC)
	! grep -n set_driving_cell $(MODEL_SDC)
	$(foreach corner,$(VIEW_CORNERS),$(call run_view,model,CORNER=$(corner) MODEL_SDC=$(MODEL_SDC),model_$(corner)) && ) true

# Clock and Gray pointer reports of the routed database. Each is written in full, and the
# target fails after them when a figure is over its limit.
run_report_to = $(FLOW_ENV) MODE=$(2) MODE_SDC=$(MODE_SDC_$(2)) REPORT=$(3) \
  $(PNR) -exit scripts/$(1).tcl > $(VIEWS_WORK)/$(1)_$(2).log 2>&1

view_reports: view_database
	rm -f $(VIEW_NAME)_clocks.rpt $(VIEW_NAME)_gray.rpt $(VIEW_MODES:%=$(VIEWS_WORK)/clocks_%.rpt)
	@status=0; \
	$(foreach mode,$(VIEW_MODES),$(call run_report_to,clock_report,$(mode),$(VIEWS_WORK)/clocks_$(mode).rpt) || status=1;) \
	$(call run_report_to,gray_report,func,$(VIEW_NAME)_gray.rpt) || status=1; \
	cat $(VIEW_MODES:%=$(VIEWS_WORK)/clocks_%.rpt) > $(VIEW_NAME)_clocks.rpt || status=1; \
	cat $(VIEW_NAME)_clocks.rpt $(VIEW_NAME)_gray.rpt; \
	exit $$status

views: view_gds view_abstract view_models view_reports
	@missing=0; \
	for file in $(VIEW_FILES); do \
	  if [ -s $$file ]; then \
	    printf '%12d  %s\n' $$(stat -c %s $$file) $$file; \
	  else \
	    echo "views: $$file is missing or empty"; missing=1; \
	  fi; \
	done; \
	exit $$missing

# The views alone, as the chip team reads them: the abstract and netlist against each other, and each
# mode's constraints at each corner with the netlist, the kit's Liberty and the parasitics, against the
# slack of the routed database (the flow's final stage in func).
CHECKED_VIEWS ?= $(VIEWS_DIR)
CHECK_LOGS ?= $(VIEWS_WORK)
REFERENCE_func = $(FLOW_DIR)/final.rpt
REFERENCE_shift = $(VIEWS_WORK)/routed_shift.rpt

run_view_check = log=$(CHECK_LOGS)/check_$(4).log; \
  $(FLOW_ENV) CHECKED_VIEWS=$(CHECKED_VIEWS) CHECK=$(1) MODE=$(2) CORNER=$(3) REFERENCE=$(REFERENCE_$(2)) \
  $(PNR) -exit scripts/check_views.tcl > $$log 2>&1 || status=1; \
  grep -E '^(PASS|FAIL|note)' $$log; \
  grep '^check_views' $$log || { echo "FAIL $(4): no verdict in $$log"; status=1; };

.PHONY: check_views check_views_broken

check_views:
	@mkdir -p $(CHECK_LOGS)
	@status=0; \
	for file in $(VIEW_FILES:$(VIEWS_DIR)/%=$(CHECKED_VIEWS)/%); do \
	  [ -s $$file ] || { echo "FAIL files: $$file is missing or empty"; status=1; }; \
	done; \
	for report in $(CHECKED_VIEWS)/$(DESIGN)_clocks.rpt $(CHECKED_VIEWS)/$(DESIGN)_gray.rpt; do \
	  passed=$$(grep -c -E '^(clock report|Gray pointer report): PASS$$' $$report); \
	  failed=$$(grep -c -E 'FAIL' $$report); \
	  [ "$$passed" -ge 1 ] && [ "$$failed" -eq 0 ] || { echo "FAIL reports: $$report has $$passed passes and $$failed failures"; status=1; }; \
	done; \
	$(call run_view_check,abstract,,,abstract) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call run_view_check,timing,$(mode),$(corner),$(mode)_$(corner)))) \
	[ $$status -eq 0 ] && echo "check_views: PASS" || echo "check_views: FAIL"; \
	exit $$status

# The same checks on a copy of the views with four faults must fail on each: the func constraints without
# the transmit outputs' setup budget, a TopMetal2 obstruction in the abstract, a fill cell in the netlist,
# and the fast timing model in place of the slow one.
BROKEN_VIEWS = build/views_broken

check_views_broken:
	rm -rf $(BROKEN_VIEWS)
	mkdir -p $(BROKEN_VIEWS)/work
	for file in $(VIEW_FILES); do ln -s $$(readlink -f $$file) $(BROKEN_VIEWS)/; done
	rm $(BROKEN_VIEWS)/$(DESIGN)_func.sdc $(BROKEN_VIEWS)/$(DESIGN).lef $(BROKEN_VIEWS)/$(DESIGN).v $(BROKEN_VIEWS)/$(DESIGN)_slow.lib
	grep -v -- '-max 3.5 $$transmit_outputs' $(VIEW_NAME)_func.sdc > $(BROKEN_VIEWS)/$(DESIGN)_func.sdc
	sed '/^  OBS$$/a\    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;' $(VIEW_NAME).lef > $(BROKEN_VIEWS)/$(DESIGN).lef
	sed '$$s/^endmodule/ sg13g2_fill_1 broken_fill ();\nendmodule/' $(VIEW_NAME).v > $(BROKEN_VIEWS)/$(DESIGN).v
	ln -s $$(readlink -f $(VIEW_NAME)_fast.lib) $(BROKEN_VIEWS)/$(DESIGN)_slow.lib
	! $(MAKE) --no-print-directory check_views CHECKED_VIEWS=$(BROKEN_VIEWS) CHECK_LOGS=$(BROKEN_VIEWS) \
	  > $(BROKEN_VIEWS)/check_views.log 2>&1
	grep -E '^(FAIL|check_views)' $(BROKEN_VIEWS)/check_views.log
	grep -q '^FAIL unconstrained: tx_' $(BROKEN_VIEWS)/check_views.log
	grep -q '^FAIL lef_chip_layers' $(BROKEN_VIEWS)/check_views.log
	grep -q '^FAIL netlist: physical-only cells: sg13g2_fill_1' $(BROKEN_VIEWS)/check_views.log
	! $(MAKE) --no-print-directory check_models VIEWS_DIR=$(BROKEN_VIEWS) VIEWS_WORK=$(BROKEN_VIEWS)/work \
	  MODEL_SDC=$(MODEL_SDC) VIEW_CORNERS=slow MODEL_DRIVERS=ideal > $(BROKEN_VIEWS)/check_models.log 2>&1
	grep -E ' over |^compare_models' $(BROKEN_VIEWS)/check_models.log
	grep -q '^compare_models slow ideal: [1-9][0-9]* arcs over' $(BROKEN_VIEWS)/check_models.log

# The timing models against the routed block: port arcs of each interface at each corner, from the
# views, with the constraints that the models were written with, and the inputs driven ideally as there
# or by the constraints' port driver.
MODEL_DRIVERS = ideal sg13g2_buf_4
MODELS_REPORT = $(VIEWS_WORK)/models.rpt

run_model_side = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) WORK_DIR=$(VIEWS_WORK) SIDE=$(1) CORNER=$(2) \
  DRIVER=$(filter-out ideal,$(3)) MODEL_SDC=$(MODEL_SDC) FIGURES=$(VIEWS_WORK)/block_arcs_$(2)_$(3).txt \
  REPORT=$(VIEWS_WORK)/models_$(2)_$(3).rpt \
  $(PNR) -exit scripts/compare_models.tcl > $(VIEWS_WORK)/compare_models_$(1)_$(2)_$(3).log 2>&1

.PHONY: check_models

check_models:
	@rm -f $(MODELS_REPORT)
	@status=0; \
	$(foreach corner,$(VIEW_CORNERS),$(foreach driver,$(MODEL_DRIVERS),rm -f $(VIEWS_WORK)/models_$(corner)_$(driver).rpt; \
	  { $(call run_model_side,block,$(corner),$(driver)) && $(call run_model_side,model,$(corner),$(driver)); } || status=1; \
	  cat $(VIEWS_WORK)/models_$(corner)_$(driver).rpt >> $(MODELS_REPORT) \
	    || { echo "FAIL check_models: no comparison at the $(corner) corner, driver $(driver)"; status=1; };)) \
	cat $(MODELS_REPORT); \
	exit $$status
