rtl/synchronizer.sv
rtl/reset_sync.sv
tests/scan/sg13g2_slgcp_1.sv
rtl/clock_gate.sv
rtl/lane_buffer.sv
rtl/deskew.sv
tests/unit/lane_deskew_tb.sv
