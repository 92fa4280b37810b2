{
  "top": "vld",
  "files": [
    "rtl/vld_pkg.sv",
    "rtl/bs_frontend.sv",
    "rtl/bs_start_code.sv",
    "rtl/bs_window.sv",
    "rtl/bs_window_advance.sv",
    "rtl/bs_window_fill.sv",
    "rtl/buf_model.sv",
    "rtl/cfg_regs.sv",
    "rtl/clk_gate.sv",
    "rtl/config_copy.sv",
    "rtl/coef_length.sv",
    "rtl/coef_level_decode.sv",
    "rtl/coef_level_value.sv",
    "rtl/coef_mpeg2_dct.sv",
    "rtl/coef_neighbours.sv",
    "rtl/coef_run_before.sv",
    "rtl/coef_token_table.sv",
    "rtl/coef_total_zeros.sv",
    "rtl/coef_vld.sv",
    "rtl/event_queue.sv",
    "rtl/h264_cbp_map.sv",
    "rtl/h264_expgolomb.sv",
    "rtl/h264_mb_type.sv",
    "rtl/h264_sub_mb_type.sv",
    "rtl/h264_syntax.sv",
    "rtl/h264_value.sv",
    "rtl/hdr_parser.sv",
    "rtl/lane_rec.sv",
    "rtl/legality.sv",
    "rtl/mpeg2_address_vlc.sv",
    "rtl/mpeg2_cbp_vlc.sv",
    "rtl/mpeg2_mb_product.sv",
    "rtl/mpeg2_mb_type_vlc.sv",
    "rtl/mpeg2_motion_vlc.sv",
    "rtl/mpeg2_syntax.sv",
    "rtl/ps_store.sv",
    "rtl/ps_store_arbiter.sv",
    "rtl/rec_arb.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/stc_time.sv",
    "rtl/sync_2ff.sv",
    "rtl/vld.sv",
    "rtl/vld_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "stc_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "stc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vld_tb",
    "files": [
      "tb/vld_tb_pkg.sv",
      "tb/vld_tb_stream.sv",
      "tb/vld_tb_ring.sv",
      "tb/vld_tb_events.sv",
      "tb/vld_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_stc",
      "+test=ring+reset_ring",
      "+test=backpressure",
      "+test=reset_queue+reset_overflow",
      "+test=real",
      "+test=faults_h264",
      "+test=faults_mpeg2",
      "+test=review+switch",
      "+test=buffer+size_window+size"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/analyzer.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.264, Advanced video coding for generic audiovisual services",
      "ISO/IEC 13818-2, Generic coding of moving pictures and associated audio information: Video",
      "Hardware study on the H.264/AVC video stream parser"
    ]
  }
}
