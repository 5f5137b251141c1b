rtl/synchronizer.sv
rtl/reset_sync.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/sram_sp512x64.sv
rtl/sram_sp512x32.sv
rtl/sram_tp512x32.sv
rtl/lane_buffer.sv
rtl/deskew.sv
rtl/gain_fetch.sv
rtl/filter_lane.sv
rtl/compress_slice.sv
rtl/record.sv
rtl/sequencer.sv
rtl/regfile.sv
rtl/apb_bridge.sv
rtl/abraxas_acq.sv
