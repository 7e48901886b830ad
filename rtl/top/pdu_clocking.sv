// Root scan muxes, regional clock gates with their controller, the cfg_clk divider and the slices' wake synchronizers.
module pdu_clocking (
  // CLOCK PINS AND TEST
  input  logic        core_clk,
  input  logic [7:0]  rx_clk,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,

  // CLOCKS
  output logic        core_root,               // ungated branch
  output logic [7:0]  rx_root,
  output logic [7:0]  slice_clk,
  output logic        tag_clk,
  output logic        events_clk,
  output logic        cfg_clk,

  // DIVIDER
  input  logic        divider_run,
  output logic        cfg_phase,

  // GATE CONTROLLER
  input  logic        core_reset_n,
  input  logic [7:0]  gate_rx_rst_n,
  input  logic [7:0]  gate_wake,
  input  logic [31:0] gate_wptr,
  output logic [31:0] gate_wptr_sync,
  input  logic [7:0]  gate_busy,
  input  logic [7:0]  gate_swept,
  input  logic        tag_swept,
  input  logic [7:0]  host_pending,
  input  logic        tag_work_pending,
  input  logic        tag_fence_pending,
  input  logic        events_pending,
  output logic        gate_open
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // ROOT MUXES
  pdu_clock_mux u_mux_core (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_root)
  );

  pdu_clock_mux u_mux_rx0 (
    .clk       (rx_clk[0]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_root[0])
  );

  pdu_clock_mux u_mux_rx1 (
    .clk       (rx_clk[1]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_root[1])
  );

  pdu_clock_mux u_mux_rx2 (
    .clk       (rx_clk[2]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_root[2])
  );

  pdu_clock_mux u_mux_rx3 (
    .clk       (rx_clk[3]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_root[3])
  );

  pdu_clock_mux u_mux_rx4 (
    .clk       (rx_clk[4]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_root[4])
  );

  pdu_clock_mux u_mux_rx5 (
    .clk       (rx_clk[5]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_root[5])
  );

  pdu_clock_mux u_mux_rx6 (
    .clk       (rx_clk[6]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_root[6])
  );

  pdu_clock_mux u_mux_rx7 (
    .clk       (rx_clk[7]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_root[7])
  );

  // CFG_CLK DIVIDER
  // cfg_clk is core_root gated on every other edge, so its edges keep the root's timing and shift mode needs no
  // mux of its own (the gate's test enable passes scan_clk).
  logic divider_phase;

  pdu_clock_divider u_divider (
    .clk         (core_root),
    .run         (divider_run),
    .test_enable (test_enable),
    .phase       (divider_phase),
    .clk_out     (cfg_clk)
  );

  // A copy of the divider's state for the east edge, high in the cycle that ends on a cfg_clk edge.
  always_ff @(posedge core_root) begin
    cfg_phase <= divider_run & ~divider_phase;
  end

  // WAKE AND POINTER SYNCHRONIZERS
  logic [7:0] wake_sync;

  pdu_sync #(
    .WIDTH (8)
  ) u_wake_sync (
    .clk (core_root),
    .d   (gate_wake),
    .q   (wake_sync)
  );

  pdu_sync #(
    .WIDTH (32)
  ) u_wptr_sync (
    .clk (core_root),
    .d   (gate_wptr),
    .q   (gate_wptr_sync)
  );

  // SWEEPS AND RESET WINDOW
  logic [4:0] window_count;
  logic       reset_window;
  logic       all_open;
  logic       controller_open;

  // Every gate stays open through core reset and the 16 cycles after it, and until every sweep is done.
  always_ff @(posedge core_root) begin
    if (!core_reset_n) begin
      window_count <= 5'd0;
    end else if (!window_count[4]) begin
      window_count <= window_count + 5'd1;
    end
  end

  assign reset_window = ~window_count[4];
  assign all_open = reset_window | ~controller_open;

  // gate_open drives a net across the die to every slice, so the controller takes its own copy
  // of the same register and stays off that net.
  always_ff @(posedge core_root) begin
    gate_open <= ~reset_window & (&gate_swept) & tag_swept;
    controller_open <= ~reset_window & (&gate_swept) & tag_swept;
  end

  // GATE CONTROLLER
  // Each hold flop stays set for 8 idle cycles after its last active one. A slice gate also opens straight
  // from its wake synchronizer through one OR gate, which saves a cycle on a stopped slice.
  logic [7:0] slice_active;
  logic [2:0] slice_idle [8];
  logic [7:0] slice_hold;
  logic [7:0] slice_enable;
  logic       tag_active;
  logic [2:0] tag_idle;
  logic       tag_hold;
  logic       events_active;
  logic [2:0] events_idle;
  logic       events_hold;

  assign slice_active = {8{all_open | tag_fence_pending}} | gate_busy | ~gate_rx_rst_n | host_pending | wake_sync;
  assign slice_enable = wake_sync | slice_hold;
  assign tag_active = all_open | (|slice_hold) | (|wake_sync) | tag_work_pending | tag_fence_pending | ~tag_swept;
  assign events_active = all_open | (|slice_hold) | (|wake_sync) | events_pending | ~(&gate_rx_rst_n);

  always_ff @(posedge core_root) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (slice_active[slice]) begin
        slice_idle[slice] <= 3'd0;
      end else if (slice_idle[slice] != 3'd7) begin
        slice_idle[slice] <= slice_idle[slice] + 3'd1;
      end
      slice_hold[slice] <= slice_active[slice] | slice_idle[slice] != 3'd7;
    end
  end

  always_ff @(posedge core_root) begin
    if (tag_active) begin
      tag_idle <= 3'd0;
    end else if (tag_idle != 3'd7) begin
      tag_idle <= tag_idle + 3'd1;
    end
    tag_hold <= tag_active | tag_idle != 3'd7;
  end

  always_ff @(posedge core_root) begin
    if (events_active) begin
      events_idle <= 3'd0;
    end else if (events_idle != 3'd7) begin
      events_idle <= events_idle + 3'd1;
    end
    events_hold <= events_active | events_idle != 3'd7;
  end

  // REGIONAL GATES
  pdu_clock_gate u_gate_slice0 (
    .clk         (core_root),
    .enable      (slice_enable[0]),
    .test_enable (test_enable),
    .gated_clk   (slice_clk[0])
  );

  pdu_clock_gate u_gate_slice1 (
    .clk         (core_root),
    .enable      (slice_enable[1]),
    .test_enable (test_enable),
    .gated_clk   (slice_clk[1])
  );

  pdu_clock_gate u_gate_slice2 (
    .clk         (core_root),
    .enable      (slice_enable[2]),
    .test_enable (test_enable),
    .gated_clk   (slice_clk[2])
  );

  pdu_clock_gate u_gate_slice3 (
    .clk         (core_root),
    .enable      (slice_enable[3]),
    .test_enable (test_enable),
    .gated_clk   (slice_clk[3])
  );

  pdu_clock_gate u_gate_slice4 (
    .clk         (core_root),
    .enable      (slice_enable[4]),
    .test_enable (test_enable),
    .gated_clk   (slice_clk[4])
  );

  pdu_clock_gate u_gate_slice5 (
    .clk         (core_root),
    .enable      (slice_enable[5]),
    .test_enable (test_enable),
    .gated_clk   (slice_clk[5])
  );

  pdu_clock_gate u_gate_slice6 (
    .clk         (core_root),
    .enable      (slice_enable[6]),
    .test_enable (test_enable),
    .gated_clk   (slice_clk[6])
  );

  pdu_clock_gate u_gate_slice7 (
    .clk         (core_root),
    .enable      (slice_enable[7]),
    .test_enable (test_enable),
    .gated_clk   (slice_clk[7])
  );

  pdu_clock_gate u_gate_tag (
    .clk         (core_root),
    .enable      (tag_hold),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  pdu_clock_gate u_gate_events (
    .clk         (core_root),
    .enable      (events_hold),
    .test_enable (test_enable),
    .gated_clk   (events_clk)
  );

endmodule
