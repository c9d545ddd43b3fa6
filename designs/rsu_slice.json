{
  "top": "rsu_slice",
  "files": [
    "rtl/rsu_pkg.sv",
    "rtl/common/rsu_clock_gate.sv",
    "rtl/common/rsu_sram_256x128.sv",
    "rtl/common/rsu_sram_256x64.sv",
    "rtl/common/rsu_sram_64x256.sv",
    "rtl/common/rsu_sync2.sv",
    "rtl/slice/rsu_acc.sv",
    "rtl/slice/rsu_backend.sv",
    "rtl/slice/rsu_be_opfile.sv",
    "rtl/slice/rsu_be_point.sv",
    "rtl/slice/rsu_fe_bilinear.sv",
    "rtl/slice/rsu_fe_ctrl.sv",
    "rtl/slice/rsu_fe_div.sv",
    "rtl/slice/rsu_fe_fifo.sv",
    "rtl/slice/rsu_fe_huber.sv",
    "rtl/slice/rsu_fe_mul.sv",
    "rtl/slice/rsu_fe_pairs.sv",
    "rtl/slice/rsu_fe_points.sv",
    "rtl/slice/rsu_fe_record.sv",
    "rtl/slice/rsu_fe_residual.sv",
    "rtl/slice/rsu_fe_sample.sv",
    "rtl/slice/rsu_fe_sums.sv",
    "rtl/slice/rsu_fe_warp.sv",
    "rtl/slice/rsu_fix_to_fp.sv",
    "rtl/slice/rsu_fp_add.sv",
    "rtl/slice/rsu_fp_mul.sv",
    "rtl/slice/rsu_fp_recip.sv",
    "rtl/slice/rsu_lane.sv",
    "rtl/slice/rsu_out_fifo.sv",
    "rtl/slice/rsu_out_packet.sv",
    "rtl/slice/rsu_seq_expand.sv",
    "rtl/slice/rsu_seq_rom.sv",
    "rtl/slice/rsu_seq_schur.sv",
    "rtl/slice/rsu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rsu_tb",
    "files": [
      "rtl/spine/rsu_apb_responder.sv",
      "rtl/spine/rsu_apb_slave.sv",
      "rtl/spine/rsu_loader.sv",
      "rtl/spine/rsu_merge.sv",
      "rtl/spine/rsu_merge_buffer.sv",
      "rtl/spine/rsu_regs.sv",
      "rtl/spine/rsu_reset_tree.sv",
      "rtl/spine/rsu_sample_relay.sv",
      "rtl/spine/rsu_spine.sv",
      "rtl/rsu.sv",
      "tb/rsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=loads",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reject",
      "+test=window_pending",
      "+test=drain_backpressure",
      "+test=limits",
      "+test=packet_edges",
      "+test=precision"
    ],
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rsu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/rsu_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
