SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/config.mk
include tools/flow.mk

.DEFAULT_GOAL := place

-include flow/scan.mk
-include flow/checks.mk

RTL_FILES := $(shell cat rtl/files.f)
STAGE ?= detail_place

.PHONY: synth floorplan pdn scan_swap place detail_place picture check_floorplan FORCE

synth: build/synth/$(DESIGN).v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan_swap: $(FLOW_DIR)/scan_swap.odb
place detail_place: $(FLOW_DIR)/detail_place.odb

# a step runs only when the checksum of its input files and settings differs from the one kept from its
# last good run, and dates are not compared, because the build folder outlives checkouts
checksum = { cat $(1) && echo '$(2)'; } | sha256sum | cut -d' ' -f1
define step
	@mkdir -p $(@D)
	@sum=$$($(call checksum,$(2),$(4))) && \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $@.sum 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $@.sum && start=$$(date +%s) && \
	  $(3) && \
	  echo "$$sum" > $@.sum && \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

build/synth/$(DESIGN).v: FORCE
	$(call step,synth,tools/synth.tcl rtl/files.f $(RTL_FILES) $(SDC),$(run_synth),TAPS=$(TAPS))

$(FLOW_DIR)/floorplan.odb: $(NETLIST) FORCE
	$(call step,floorplan,flow/floorplan.tcl flow/macros.tcl flow/settings.tcl $(NETLIST),$(call run_stage,floorplan))

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/floorplan.odb FORCE
	$(call step,pdn,flow/pdn.tcl flow/macros.tcl flow/settings.tcl $(FLOW_DIR)/floorplan.odb.sum,$(call run_stage,pdn))

$(FLOW_DIR)/scan_swap.odb: $(FLOW_DIR)/pdn.odb FORCE
	$(call step,scan_swap,flow/scan_swap.tcl flow/settings.tcl $(FLOW_DIR)/pdn.odb.sum,$(call run_stage,scan_swap))

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/scan_swap.odb FORCE
	$(call step,place,flow/place.tcl flow/settings.tcl $(SDC) $(FLOW_DIR)/scan_swap.odb.sum,$(call run_stage,place))

$(FLOW_DIR)/detail_place.odb: $(FLOW_DIR)/place.odb FORCE
	$(call step,detail_place,flow/detail_place.tcl flow/settings.tcl $(SDC) $(FLOW_DIR)/place.odb.sum,$(call run_stage,detail_place))

picture: $(FLOW_DIR)/$(STAGE).odb
	$(call run_picture,$(FLOW_DIR)/$(STAGE).def,$(FLOW_DIR)/$(STAGE).png)

check_floorplan: $(FLOW_DIR)/detail_place.odb
	$(call run_check,$(FLOW_DIR)/detail_place.odb,$(FLOW_DIR)/check_floorplan.log)

FORCE:
