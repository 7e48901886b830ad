{
  "top": "pdu",
  "files": [
    "rtl/common/pdu_sync.sv",
    "rtl/common/pdu_sync_reset.sv",
    "rtl/common/pdu_clock_gate.sv",
    "rtl/common/pdu_clock_mux.sv",
    "rtl/common/pdu_clock_divider.sv",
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
    "rtl/slice/pdu_slice.sv",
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
    "rtl/top/pdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk4",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk5",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk6",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk7",
      "period_ns": 2.56,
      "target_ns": 2.56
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
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdu_tb",
    "files": [
      "model/pdu_model_pkg.sv",
      "tb/pdu_tb_pkg.sv",
      "tb/pdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_2048x39",
    "pdu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pdu.func.sdc"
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
