{
  "top": "tethys_demux",
  "files": [
    "rtl/tethys_clock_gate.v",
    "rtl/tethys_sync.v",
    "rtl/tethys_reset_sync.v",
    "rtl/tethys_sram.v",
    "rtl/tethys_input.v",
    "rtl/tethys_chirp_ctrl.v",
    "rtl/tethys_history.v",
    "rtl/tethys_polyphase.v",
    "rtl/tethys_fft.v",
    "rtl/tethys_canceller.v",
    "rtl/tethys_rotator.v",
    "rtl/tethys_coupling.v",
    "rtl/tethys_record_writer.v",
    "rtl/tethys_streamer.v",
    "rtl/tethys_regs.v",
    "rtl/tethys_ring.v",
    "rtl/tethys_demux.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    }
  ],
  "bench": {
    "top": "tethys_demux_tb",
    "files": [
      "tests/tethys_demux_tb.sv"
    ],
    "inc": [
      "tests"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=two_rx",
      "+test=back_to_back",
      "+test=chirp_errors",
      "+test=enables",
      "+test=backpressure",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=test_mode",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tethys_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
