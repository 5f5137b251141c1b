rtl/synchronizer.sv
rtl/reset_sync.sv
rtl/lane_buffer.sv
rtl/deskew.sv
tests/unit/lane_deskew_tb.sv
