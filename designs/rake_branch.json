{
  "top": "rake_branch",
  "files": [
    "rtl/rake_pkg.sv",
    "rtl/cell_clock_gate.sv",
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
    "rtl/rake_branch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rake_tb",
    "files": [
      "rtl/cell_reset_sync.sv",
      "rtl/cell_sync.sv",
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
      "rtl/rake_top.sv",
      "tb/rake_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "instance": "dut.u_branch0",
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
      "+test=sum_shift_write",
      "+test=ref_tap_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rake_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {"figure": "bench_cycles_per_chip", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
