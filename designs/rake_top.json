{
  "top": "rake_top",
  "files": [
    "rtl/rake_pkg.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_reset_sync.sv",
    "rtl/cell_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/branch_input.sv",
    "rtl/pingpong_buffer.sv",
    "rtl/delay_line.sv",
    "rtl/pilot_correlator.sv",
    "rtl/estimate_store.sv",
    "rtl/weight_interpolator.sv",
    "rtl/mac_lane.sv",
    "rtl/lane_combiner.sv",
    "rtl/branch_control.sv",
    "rtl/rake_branch.sv",
    "rtl/sample_capture.sv",
    "rtl/code_generator.sv",
    "rtl/partial_adder.sv",
    "rtl/despreader.sv",
    "rtl/symbol_fifo.sv",
    "rtl/dll_controller.sv",
    "rtl/ring_node.sv",
    "rtl/ring_bridge.sv",
    "rtl/register_file.sv",
    "rtl/idle_control.sv",
    "rtl/rake_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rake_tb",
    "files": ["tb/rake_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload +case=tests/cases/workload_sf8",
      "+test=workload +case=tests/cases/workload_sf64 +then=tests/cases/workload_sf32",
      "+test=latency +case=tests/cases/workload_sf8",
      "+test=idle +case=tests/cases/workload_sf8",
      "+test=core_reset +case=tests/cases/core_reset",
      "+test=ring_reset +case=tests/cases/workload_sf8",
      "+test=carrier_loss +case=tests/cases/carrier_loss",
      "+test=registers +case=tests/cases/workload_sf8",
      "+test=dll_loop",
      "+test=test_mode +case=tests/cases/core_reset",
      "+test=reset_pulse +case=tests/cases/core_reset",
      "+test=config_writes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rake_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "rake_branch"],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {"figure": "bench_cycles_per_chip", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
