# unit testbenches in the simulator, with the kit's memory models and the clock-gate model of the scan tests
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_MODELS = -DFUNCTIONAL \
  $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/scan/sg13g2_slgcp_1.sv
UNIT_SEED ?= 1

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
