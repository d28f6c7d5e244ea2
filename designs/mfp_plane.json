{
  "top": "mfp_plane",
  "files": [
    "rtl/common/mfp_sync.sv",
    "rtl/common/mfp_clock_gate.sv",
    "rtl/common/mfp_clock_mux.sv",
    "rtl/common/mfp_sram_256x64.sv",
    "rtl/common/mfp_rf_64x64.sv",
    "rtl/plane/mfp_bilinear.sv",
    "rtl/plane/mfp_plane.sv",
    "rtl/plane/mfp_plane_scale.sv",
    "rtl/plane/mfp_sram_bist.sv",
    "rtl/plane/mfp_strip_buffer.sv",
    "rtl/plane/mfp_strip_write.sv",
    "rtl/plane/mfp_tap_read.sv",
    "rtl/plane/mfp_warp_coord.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "mfp_tb",
    "files": [
      "rtl/top/mfp_broadcast.sv",
      "rtl/top/mfp_carry_save.sv",
      "rtl/top/mfp_config_sync.sv",
      "rtl/top/mfp_depth_weight.sv",
      "rtl/top/mfp_ingress.sv",
      "rtl/top/mfp_reciprocal_divider.sv",
      "rtl/top/mfp_rf_bist.sv",
      "rtl/top/mfp_ring_node.sv",
      "rtl/top/mfp_sequencer.sv",
      "rtl/top/mfp_sequencer_plane.sv",
      "rtl/top/mfp_test_ctrl.sv",
      "rtl/top/mfp_top.sv",
      "rtl/top/mfp_weight_lane.sv",
      "macros/fakeregfile_64x64.sv",
      "model/mfp_model_pkg.sv",
      "tb/mfp_bench_pkg.sv",
      "tb/mfp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_plane1",
    "plusargs": [
      "+test=workload",
      "+test=magnify",
      "+test=backpressure +seed=3",
      "+test=commit +seed=4",
      "+test=small_frames +seed=5",
      "+test=pose",
      "+test=core_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=resets +seed=9",
      "+test=bist +sram_fault_ns=11000 +sram_fault_end_ns=14500 +regfile_fault_ns=14500 +regfile_fault_end_ns=18000",
      "+test=shift_workload +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mfp_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mfp_plane/config.mk",
    "sdc": [
      "constraints/mfp_plane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_band_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
