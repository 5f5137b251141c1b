SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/config.mk
include tools/flow.mk

.DEFAULT_GOAL := place

-include flow/scan.mk
-include flow/checks.mk
-include flow/signoff.mk
-include flow/ci.mk
-include flow/views.mk
-include flow/grid.mk
-include flow/metal_eco.mk

RTL_FILES := $(shell cat rtl/files.f)
STAGE ?= detail_place
SHIFT_SDC = constraints/shift.sdc
KLAYOUT = klayout

run_merge = $(KLAYOUT) -zz -r scripts/merge_gds.py -rd input_def=$(1) -rd output_gds=$(2) 2>&1 | tee $(FLOW_DIR)/gds.log
run_report = $(FLOW_ENV) MODE=$(2) MODE_SDC=$(3) $(PNR) -exit scripts/$(1).tcl 2>&1 | tee $(FLOW_DIR)/$(1)_$(2).log

.PHONY: synth floorplan pdn scan_swap place spares detail_place cts global_route detail_route eco final gds \
  clock_report gray_report picture check_floorplan check_scan check_trunk FORCE

synth: build/synth/$(DESIGN).v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan_swap: $(FLOW_DIR)/scan_swap.odb
spares: $(FLOW_DIR)/spares.odb
place detail_place: $(FLOW_DIR)/detail_place.odb
cts: $(FLOW_DIR)/cts.odb
global_route: $(FLOW_DIR)/global_route.odb
detail_route: $(FLOW_DIR)/detail_route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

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
	$(call step,place,flow/place.tcl flow/rc.tcl flow/settings.tcl $(SDC) $(FLOW_DIR)/scan_swap.odb.sum,$(call run_stage,place))

$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/place.odb FORCE
	$(call step,spares,flow/spares.tcl flow/settings.tcl $(FLOW_DIR)/place.odb.sum,$(call run_stage,spares))

$(FLOW_DIR)/detail_place.odb: $(FLOW_DIR)/spares.odb FORCE
	$(call step,detail_place,flow/detail_place.tcl flow/rc.tcl flow/scan_stitch.tcl flow/scan_walk.tcl flow/scan_link.tcl flow/ports.tcl flow/settings.tcl $(SDC) $(FLOW_DIR)/spares.odb.sum,$(call run_stage,detail_place))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/detail_place.odb FORCE
	$(call step,cts,flow/cts.tcl flow/rc.tcl flow/clock_trunk.tcl flow/scan_order.tcl flow/scan_walk.tcl flow/scan_link.tcl flow/macros.tcl flow/settings.tcl $(SDC) $(FLOW_DIR)/detail_place.odb.sum,$(call run_stage,cts),CORE_TRUNK=$(CORE_TRUNK))

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/cts.odb FORCE
	$(call step,global_route,flow/global_route.tcl flow/rc.tcl flow/ports.tcl flow/settings.tcl $(SDC) $(FLOW_DIR)/cts.odb.sum,$(call run_stage,global_route))

$(FLOW_DIR)/detail_route.odb: $(FLOW_DIR)/global_route.odb FORCE
	$(call step,detail_route,flow/detail_route.tcl flow/rc.tcl flow/settings.tcl $(SDC) $(FLOW_DIR)/global_route.odb.sum,$(call run_stage,detail_route))

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/detail_route.odb FORCE
	$(call step,eco,flow/eco.tcl $(ECO_HOOK) flow/rc.tcl flow/settings.tcl $(SDC) $(SHIFT_SDC) $(FLOW_DIR)/detail_route.odb.sum,$(call run_stage,eco),ECO_RECOVER_POWER=$(ECO_RECOVER_POWER))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.odb FORCE
	$(call step,final,flow/final.tcl flow/rc.tcl flow/settings.tcl $(SDC) $(FLOW_DIR)/eco.odb.sum,$(call run_stage,final))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb FORCE
	$(call step,gds,scripts/merge_gds.py $(FLOW_DIR)/final.odb.sum,$(call run_merge,$(FLOW_DIR)/final.def,$@))

# the reports read the routed design, and fail when a figure is over its limit
clock_report: $(FLOW_DIR)/final.odb
	$(call run_report,clock_report,func,$(SDC))
	$(call run_report,clock_report,shift,$(SHIFT_SDC))

gray_report: $(FLOW_DIR)/final.odb
	$(call run_report,gray_report,func,$(SDC))

picture: $(FLOW_DIR)/$(STAGE).odb
	$(call run_picture,$(FLOW_DIR)/$(STAGE).def,$(FLOW_DIR)/$(STAGE).png)

FLOORPLAN_DB ?= $(FLOW_DIR)/detail_place.odb

check_floorplan: $(FLOORPLAN_DB)
	$(call run_check,$(FLOORPLAN_DB),$(FLOW_DIR)/check_floorplan.log)

# the scan items again on the routed design, whose chains the tree stage ordered and repair padded
check_scan: $(FLOW_DIR)/final.odb
	CHECK_ITEMS="scan_*" $(call run_check,$(FLOW_DIR)/final.odb,$(FLOW_DIR)/check_scan.log)

# the core clock trunk's buffers, sites and rule on the routed design
check_trunk: $(FLOW_DIR)/final.odb
	$(FLOW_ENV) CHECK_DB=$(FLOW_DIR)/final.odb $(PNR) -exit scripts/check_trunk.tcl 2>&1 | tee $(FLOW_DIR)/check_trunk.log

FORCE:
