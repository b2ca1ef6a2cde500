{
  "top": "gandak_epb",
  "files": [
    "build/gandak_epb_eco1/src/rtl/epb_pkg.sv",
    "build/gandak_epb_eco1/src/rtl/epb_am_lock.sv",
    "build/gandak_epb_eco1/src/rtl/epb_block_decode.sv",
    "build/gandak_epb_eco1/src/rtl/epb_block_gearbox.sv",
    "build/gandak_epb_eco1/src/rtl/epb_block_lock.sv",
    "build/gandak_epb_eco1/src/rtl/epb_classifier.sv",
    "build/gandak_epb_eco1/src/rtl/epb_clock_gate.sv",
    "build/gandak_epb_eco1/src/rtl/epb_clock_mux.sv",
    "build/gandak_epb_eco1/src/rtl/epb_counters.sv",
    "build/gandak_epb_eco1/src/rtl/epb_crc32_128.sv",
    "build/gandak_epb_eco1/src/rtl/epb_crc64_128.sv",
    "build/gandak_epb_eco1/src/rtl/epb_crc64_64.sv",
    "build/gandak_epb_eco1/src/rtl/epb_descrambler.sv",
    "build/gandak_epb_eco1/src/rtl/epb_lane_demux.sv",
    "build/gandak_epb_eco1/src/rtl/epb_link_state.sv",
    "build/gandak_epb_eco1/src/rtl/epb_passthrough.sv",
    "build/gandak_epb_eco1/src/rtl/epb_seg_admit.sv",
    "build/gandak_epb_eco1/src/rtl/epb_seg_ct.sv",
    "build/gandak_epb_eco1/src/rtl/epb_seg_frames.sv",
    "build/gandak_epb_eco1/src/rtl/epb_seg_sched.sv",
    "build/gandak_epb_eco1/src/rtl/epb_seg_tlp.sv",
    "build/gandak_epb_eco1/src/rtl/epb_sram_1p_256x128.sv",
    "build/gandak_epb_eco1/src/rtl/epb_sram_2p_128x64.sv",
    "build/gandak_epb_eco1/src/rtl/epb_sync_bit.sv",
    "build/gandak_epb_eco1/src/rtl/epb_clock_reset.sv",
    "build/gandak_epb_eco1/src/rtl/epb_deskew_input.sv",
    "build/gandak_epb_eco1/src/rtl/epb_deskew_reorder.sv",
    "build/gandak_epb_eco1/src/rtl/epb_elastic_buffer.sv",
    "build/gandak_epb_eco1/src/rtl/epb_flit_pack.sv",
    "build/gandak_epb_eco1/src/rtl/epb_lookahead.sv",
    "build/gandak_epb_eco1/src/rtl/epb_mac_rx.sv",
    "build/gandak_epb_eco1/src/rtl/epb_read_ahead.sv",
    "build/gandak_epb_eco1/src/rtl/epb_regs.sv",
    "build/gandak_epb_eco1/src/rtl/epb_replay_buffer.sv",
    "build/gandak_epb_eco1/src/rtl/epb_rx_decode.sv",
    "build/gandak_epb_eco1/src/rtl/epb_segmenter.sv",
    "build/gandak_epb_eco1/src/rtl/epb_deskew_lane.sv",
    "build/gandak_epb_eco1/src/rtl/epb_flit_tx.sv",
    "build/gandak_epb_eco1/src/rtl/epb_lane_front.sv",
    "build/gandak_epb_eco1/src/rtl/epb_deskew.sv",
    "build/gandak_epb_eco1/src/rtl/gandak_epb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_lclk0",
      "period_ns": 2.482,
      "target_ns": 2.482
    },
    {
      "port": "rx_lclk1",
      "period_ns": 2.482,
      "target_ns": 2.482
    },
    {
      "port": "rx_lclk2",
      "period_ns": 2.482,
      "target_ns": 2.482
    },
    {
      "port": "rx_lclk3",
      "period_ns": 2.482,
      "target_ns": 2.482
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gandak_epb_tb",
    "files": [
      "build/gandak_epb_eco1/src/tb/gandak_epb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew +case=skew_identity",
      "+test=skew +case=skew_reordered",
      "+test=fcs",
      "+test=replay",
      "+test=overflow",
      "+test=resets",
      "+test=registers",
      "+test=lanes",
      "+test=fcs +case=nullify_probe",
      "+test=fcs +case=sizes",
      "+test=fcs +case=neighbours"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/epb_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/gandak_epb_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
