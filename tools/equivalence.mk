EQ_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBS = $(EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
EQ_WALL ?= 1500

# reference from the RTL without the scan outputs: the reference file, its log
run_reference = $(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) $(if $(TAPS),-G TAPS=$(TAPS)) \
  --remove-port $(SCAN_OUT_PORT) --findings $(1).findings -o $(1) $(RTL_FILES) > $(2) 2>&1 || { cat $(2); exit 1; }

# one more step at the end of the hint ladder of the synthesis stages: the folder, the step, its file
add_hint_step = sed -i -e '/^guide /i middle $(2) $(3) $(DESIGN)' -e 's/^guide .*/& $(2)/' $(1)/hints.lec

# job from the template, with the kit, the wall budget and the threads of this run
make_job = sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' -e 's|^budget_wall_s:.*|budget_wall_s: $(EQ_WALL)|' \
  -e 's|^threads:.*|threads: $(THREADS)|' tools/equivalence.yaml > $(1)

# run in the work folder, which must be a real path with the inputs one folder below; only exit 0 passes
run_equivalence = cd $(1) && timeout $$(( $(EQ_WALL) + 300 )) $(EQ) --config job.yaml 2>&1 | tee eqcheck.out
