{
  "top": "pdu_slice",
  "files": [
    "rtl/common/pdu_sync.sv",
    "rtl/common/pdu_sync_reset.sv",
    "rtl/slice/pdu_crc_pkg.sv",
    "rtl/slice/pdu_slice_pkg.sv",
    "rtl/slice/pdu_crc_update.sv",
    "rtl/slice/pdu_crc_shift.sv",
    "rtl/slice/pdu_ingress.sv",
    "rtl/slice/pdu_context.sv",
    "rtl/slice/pdu_aligner.sv",
    "rtl/slice/pdu_framer.sv",
    "rtl/slice/pdu_digest.sv",
    "rtl/slice/pdu_placer.sv",
    "rtl/slice/pdu_slice_events.sv",
    "rtl/slice/pdu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "rx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "gate_rx_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pdu_tb",
    "files": [
      "rtl/common/pdu_clock_gate.sv",
      "rtl/common/pdu_clock_mux.sv",
      "rtl/common/pdu_clock_divider.sv",
      "rtl/top/pdu_sram_256x128.sv",
      "rtl/top/pdu_sram_256x64.sv",
      "rtl/top/pdu_sram_64x256.sv",
      "rtl/top/pdu_sram_2048x39.sv",
      "rtl/top/pdu_tag_table.sv",
      "rtl/top/pdu_resets.sv",
      "rtl/top/pdu_clocking.sv",
      "rtl/top/pdu_tag_unit.sv",
      "rtl/top/pdu_event_queue.sv",
      "rtl/top/pdu_register_file.sv",
      "rtl/top/pdu_pair_stage.sv",
      "rtl/top/pdu_pl_relay.sv",
      "rtl/top/pdu_tag_answer.sv",
      "rtl/top/pdu_ev_port.sv",
      "rtl/top/pdu.sv",
      "model/pdu_model_pkg.sv",
      "tb/pdu_tb_pkg.sv",
      "tb/pdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=basic",
      "+test=errors",
      "+test=ooo",
      "+test=pool",
      "+test=latency",
      "+test=order",
      "+test=tags",
      "+test=rx_reset",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=resets_random",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdu_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pdu_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
