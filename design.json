{
  "top": "abraxas_acq",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp512x64.sv",
    "rtl/sram_sp512x32.sv",
    "rtl/sram_tp512x32.sv",
    "rtl/lane_buffer.sv",
    "rtl/deskew.sv",
    "rtl/gain_fetch.sv",
    "rtl/filter_lane.sv",
    "rtl/compress_slice.sv",
    "rtl/record.sv",
    "rtl/sequencer.sv",
    "rtl/regfile.sv",
    "rtl/apb_bridge.sv",
    "rtl/abraxas_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.8125, "target_ns": 7.8125},
    {"port": "lane_clk0", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "lane_clk1", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "lane_clk2", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "lane_clk3", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_rst_n0", "active": "low", "sync": false},
    {"port": "lane_rst_n1", "active": "low", "sync": false},
    {"port": "lane_rst_n2", "active": "low", "sync": false},
    {"port": "lane_rst_n3", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "abraxas_acq_tb",
    "files": ["model/abraxas_model.sv", "tb/abraxas_tb_pkg.sv", "tb/abraxas_acq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +verilator+error+limit+100000",
      "+test=capacity +verilator+error+limit+100000",
      "+test=resets +verilator+error+limit+100000",
      "+test=reset_lengths +verilator+error+limit+100000 +verilator+rand+reset+2",
      "+test=lane_errors +verilator+error+limit+100000",
      "+test=sparse +verilator+error+limit+100000",
      "+test=decimation +verilator+error+limit+100000",
      "+test=sequencer +verilator+error+limit+100000",
      "+test=apb +verilator+error+limit+100000",
      "+test=test_mode +verilator+error+limit+100000",
      "+test=gain +verilator+error+limit+100000",
      "+test=slot_mixing +verilator+error+limit+100000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/abraxas_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
