{
  "top": "flat_top",
  "files": [
    "../flat_negative/top.v",
    "../flat_negative/slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "bench": {
    "top": "idle_clocked_tb",
    "files": [
      "idle_clocked_tb.sv"
    ],
    "inc": []
  }
}
