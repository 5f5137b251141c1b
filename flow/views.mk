VIEWS_DIR = build/views
VIEW_NAME = $(VIEWS_DIR)/$(DESIGN)
VIEW_FILES = $(addprefix $(VIEW_NAME),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)
FINAL_DB = $(FLOW_DIR)/final.odb
FINAL_GDS = $(FLOW_DIR)/final.gds

# The port drivers are cells of the slow library, and the timing model would count their delay
# into every arc at both corners, so the views are written from a copy of the constraints without them.
VIEW_SDC = $(VIEWS_DIR)/timing_model_func.sdc

run_view = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW=$(1) VIEW_SDC=$(VIEW_SDC) \
  $(PNR) -exit flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/$(1).log

.PHONY: views view_database view_abstract view_slow view_fast view_copies

# the views are taken from the routed database as it stands, which make gds builds
view_database:
	@for file in $(FINAL_DB) $(FINAL_GDS); do \
	  [ -s $$file ] || { echo "views: $$file is missing, run make gds first"; exit 1; }; \
	done
	@[ ! $(FINAL_GDS) -ot $(FINAL_DB) ] || { echo "views: $(FINAL_GDS) is older than $(FINAL_DB)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)

view_abstract: view_database
	rm -f $(VIEW_NAME).lef $(VIEW_NAME).v
	$(call run_view,abstract)

$(VIEW_SDC): $(SDC) view_database
	sed '/^[[:space:]]*set_driving_cell/d' $(SDC) > $@
	! grep -n set_driving_cell $@

view_slow view_fast: view_%: $(VIEW_SDC)
	rm -f $(VIEW_NAME)_$*.lib $(VIEW_NAME)_$*.spef
	$(call run_view,$*)

view_copies: view_database
	cp $(FINAL_GDS) $(VIEW_NAME).gds
	cp $(SDC) $(VIEW_NAME)_func.sdc
	cp $(SHIFT_SDC) $(VIEW_NAME)_shift.sdc

# clock and Gray pointer reports, when their targets have run on this database
	@rm -f $(VIEW_NAME)_clocks.rpt $(VIEW_NAME)_gray.rpt
	@for mode in func shift; do \
	  log=$(FLOW_DIR)/clock_report_$$mode.log; \
	  if [ -s $$log ] && [ ! $$log -ot $(FINAL_DB) ]; then \
	    sed -n '/^clock report/,$$p' $$log >> $(VIEW_NAME)_clocks.rpt; \
	  else \
	    echo "views: no clock report of mode $$mode on this database (make clock_report)"; \
	  fi; \
	done
	@log=$(FLOW_DIR)/gray_report_func.log; \
	if [ -s $$log ] && [ ! $$log -ot $(FINAL_DB) ]; then \
	  sed -n '/^Gray pointer report/,$$p' $$log > $(VIEW_NAME)_gray.rpt; \
	else \
	  echo "views: no Gray pointer report on this database (make gray_report)"; \
	fi

views: view_abstract view_slow view_fast view_copies
	@missing=0; \
	for file in $(VIEW_FILES); do \
	  if [ -s $$file ]; then \
	    printf '%12d  %s\n' $$(stat -c %s $$file) $$file; \
	  else \
	    echo "views: $$file is missing or empty"; missing=1; \
	  fi; \
	done; \
	exit $$missing
