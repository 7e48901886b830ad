// Reset synchronizers of the top and the cfg reset order around the cfg_clk divider.
module pdu_resets (
  input  logic       core_root,               // ungated core clock
  input  logic       cfg_clk,
  input  logic       core_rst_n,
  input  logic       cfg_rst_n,
  input  logic [7:0] rx_rst_n,
  output logic       core_reset_n,
  output logic       cfg_reset_n,
  output logic [7:0] gate_rx_rst_n,
  output logic       divider_run
);

  // CORE RESET
  pdu_sync_reset u_core_reset_sync (
    .clk       (core_root),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_reset_n)
  );

  // RX RESETS ON CORE_CLK
  for (genvar slice = 0; slice < 8; slice++) begin : g_rx
    pdu_sync_reset u_rx_reset_sync (
      .clk       (core_root),
      .rst_pin_n (rx_rst_n[slice]),
      .rst_n     (gate_rx_rst_n[slice])
    );
  end

  // CFG RESET ORDER
  logic       cfg_reset_core_n;
  logic       cfg_synchronized_n;
  logic [5:0] hold_delay;

  pdu_sync_reset u_cfg_reset_core_sync (
    .clk       (core_root),
    .rst_pin_n (cfg_rst_n),
    .rst_n     (cfg_reset_core_n)
  );

  // The divider runs on for 7 core cycles after the core copy asserts (6 here and one at the divider's input),
  // so the cfg copy below has asserted on running edges before cfg_clk stops. A count that powers up full
  // stops the divider at once instead, which is why the release below does not rest on the cfg copy alone.
  always_ff @(posedge core_root) begin
    if (cfg_reset_core_n) begin
      hold_delay <= 6'd0;
    end else begin
      hold_delay <= {hold_delay[4:0], 1'b1};
    end
  end

  assign divider_run = ~hold_delay[5];

  pdu_sync_reset u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_rst_n),
    .rst_n     (cfg_synchronized_n)
  );

  // RESTART
  // The cfg domain stays in reset for 4 core cycles after the divider restarts, so the register file takes its
  // reset on two running cfg_clk edges whatever state the cfg copy powered up in. The divider takes the run
  // level one cycle after this register, so the hold counts 5. cfg_clk is core_clk divided, so this core
  // register reaches the cfg domain over a timed path.
  logic [4:0] restart_hold;

  always_ff @(posedge core_root) begin
    if (!divider_run) begin
      restart_hold <= 5'b11111;
    end else begin
      restart_hold <= {restart_hold[3:0], 1'b0};
    end
  end

  assign cfg_reset_n = cfg_synchronized_n & ~restart_hold[4];

endmodule
