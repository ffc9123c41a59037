{
  "top": "cpm_sync",
  "files": [
    "rtl/cpm_pkg.sv",
    "rtl/cpm_clock_gate.sv",
    "rtl/cpm_sram_256x64.sv",
    "rtl/cpm_sram_256x48.sv",
    "rtl/cpm_rx_port.sv",
    "rtl/cpm_config.sv",
    "rtl/cpm_farrow.sv",
    "rtl/cpm_compressor.sv",
    "rtl/cpm_square.sv",
    "rtl/cpm_power_chain.sv",
    "rtl/cpm_lane.sv",
    "rtl/cpm_prefix_adder.sv",
    "rtl/cpm_window_adder.sv",
    "rtl/cpm_cordic.sv",
    "rtl/cpm_reduce.sv",
    "rtl/cpm_gain_product.sv",
    "rtl/cpm_loop_filter.sv",
    "rtl/cpm_delay_line.sv",
    "rtl/cpm_tx_port.sv",
    "rtl/cpm_sync.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.142, "target_ns": 7.142}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cpm_sync_tb",
    "files": ["tb/cpm_sync_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=gaps",
      "+case=backpressure",
      "+case=reset_traffic",
      "+case=reset_idle",
      "+case=status",
      "+case=slips",
      "+case=levels",
      "+case=config",
      "+case=lane_edges",
      "+case=gains",
      "+case=acquisition"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cpm_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_loop_latency_cycles", "claimed": 30},
  "lineage": {"kind": "own", "documents": []}
}
