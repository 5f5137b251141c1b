# unit testbenches in the simulator, with the kit's memory models and the clock-gate model of the scan tests
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_MODELS = -DFUNCTIONAL \
  $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/scan/sg13g2_slgcp_1.sv
UNIT_SEED ?= 1
# the kit's cell models for the clock multiplexers of the whole block; the clock gate's model above comes first
UNIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: unit_tests

unit_tests:
	$(SIM) sim $(UNIT_MODELS) rtl/clock_gate.sv rtl/sram_tp512x32.sv rtl/sram_sp512x32.sv rtl/gain_fetch.sv \
	  rtl/filter_lane.sv tests/unit/filter_lane_tb.sv --top filter_lane_tb --seed $(UNIT_SEED)
	$(SIM) sim -f tests/unit/lane_deskew.f --top lane_deskew_tb --seed $(UNIT_SEED)
	$(SIM) sim $(UNIT_MODELS) rtl/clock_gate.sv rtl/sram_sp512x64.sv rtl/sequencer.sv tests/unit/sequencer_tb.sv --top sequencer_tb \
	  --seed $(UNIT_SEED)
	$(SIM) sim tests/scan/sg13g2_slgcp_1.sv rtl/clock_gate.sv rtl/synchronizer.sv rtl/regfile.sv rtl/apb_bridge.sv tests/unit/apb_regfile_tb.sv --top apb_regfile_tb \
	  --seed $(UNIT_SEED)
	$(SIM) sim $(UNIT_MODELS) rtl/clock_gate.sv rtl/compress_slice.sv rtl/record.sv rtl/sram_tp512x32.sv tests/unit/record_tb.sv \
	  --top record_tb --seed $(UNIT_SEED)
	$(SIM) sim $(UNIT_MODELS) $(UNIT_CELLS) $(RTL_FILES) tests/unit/marker_overflow_tb.sv --top marker_overflow_tb \
	  --seed $(UNIT_SEED)

# refused access irq drill, on the patched copy and on the released bridge
DRILL_SRC ?= build/drill/src
drill_sources = tests/scan/sg13g2_slgcp_1.sv $(1)/clock_gate.sv $(1)/synchronizer.sv $(1)/regfile.sv $(1)/apb_bridge.sv \
  eco/drill/refused_irq_tb.sv
DRILL_RELEASED_LOG = build/drill/refused_irq_released.log

.PHONY: drill_unit_test drill_unit_test_released

drill_unit_test:
	$(SIM) sim $(call drill_sources,$(DRILL_SRC)/rtl) --top refused_irq_tb --seed $(UNIT_SEED)

# the released bridge must fail a check of the testbench
drill_unit_test_released:
	@mkdir -p $(dir $(DRILL_RELEASED_LOG))
	@if $(SIM) sim $(call drill_sources,rtl) --top refused_irq_tb --seed $(UNIT_SEED) > $(DRILL_RELEASED_LOG) 2>&1; then \
	  echo "refused_irq_tb passed on the released rtl/, see $(DRILL_RELEASED_LOG)"; exit 1; fi
	@grep 'refused_irq check failed' $(DRILL_RELEASED_LOG) || { echo "no failed check in $(DRILL_RELEASED_LOG)"; exit 1; }
	@! grep 'refused_irq PASS' $(DRILL_RELEASED_LOG)
	@echo "refused_irq_tb fails on the released rtl/ as expected"
