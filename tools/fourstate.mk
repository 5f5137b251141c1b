# four-state run of the RTL, with the kit's cell and SRAM models in place of the hard cells
FOURSTATE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOURSTATE_SRAM = $(FOURSTATE_KIT)/sg13g2_sram/verilog

FOURSTATE_MODELS = $(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(FOURSTATE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(FOURSTATE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(FOURSTATE_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  -v $(FOURSTATE_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  -v $(FOURSTATE_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v

# the RTL has no timescale of its own, and the cell models' timing is left out
run_fourstate = $(SIM) sim -nospecify --timescale 1ns/1ps --seed 1 --threads 2 --build-threads 2 \
  $(FOURSTATE_MODELS) -f $(1) tests/fourstate/fourstate_tb.sv --top fourstate_tb 2>&1 | tee $(2)
