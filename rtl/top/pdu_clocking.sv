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
  input  logic [1:0]  events_pending,          // queue, port stage
  input  logic [7:0]  relay_held,              // port register and spare of each south relay
  input  logic [3:0]  relay_left,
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
  // mux of its own (the gate's test enable passes scan_clk). The run level comes from the reset order in the
  // spine and lands on a flop here first, a cycle that the reset order counts.
  logic divider_phase;
  logic run_seen;

  always_ff @(posedge core_root) begin
    run_seen <= divider_run;
  end

  pdu_clock_divider u_divider (
    .clk         (core_root),
    .run         (run_seen),
    .test_enable (test_enable),
    .phase       (divider_phase),
    .clk_out     (cfg_clk)
  );

  // A copy of the divider's state for the east edge, high in the cycle that ends on a cfg_clk edge.
  always_ff @(posedge core_root) begin
    cfg_phase <= run_seen & ~divider_phase;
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

  // CONTROLLER INPUTS
  // Every input from outside the clock root lands on a flop here before any logic, so the controller's gates
  // see local flops only. The busy and swept flags of a north-row slice, the south relays' flags and the ev
  // port's valid travel about 500 um, so they take a first flop in the spine (the spine_ names) and reach the
  // controller a cycle later. A south slice's gate stays open while its relay holds a write or has just
  // passed one on, because the relay runs on the slice's clock.
  logic [7:0] spine_busy;
  logic [7:0] spine_swept;
  logic [1:0] spine_events;
  logic [7:0] spine_relay_held;
  logic [3:0] spine_relay_left;
  logic [3:0] relay_busy;
  logic [7:0] busy_seen;
  logic [7:0] swept_seen;
  logic [7:0] host_seen;
  logic [7:0] rx_run_seen;               // rx reset released
  logic       events_seen;
  logic       tag_work_seen;
  logic       fence_seen;
  logic       tag_swept_seen;
  logic       reset_seen_n;

  always_ff @(posedge core_root) begin
    spine_busy <= gate_busy;
    spine_swept <= gate_swept;
    spine_events <= events_pending;
    spine_relay_held <= relay_held;
    spine_relay_left <= relay_left;
  end

  always_comb begin
    for (int relay = 0; relay < 4; relay++) begin
      relay_busy[relay] = (|spine_relay_held[2*relay +: 2]) | spine_relay_left[relay];
    end
  end

  always_ff @(posedge core_root) begin
    busy_seen <= spine_busy | {4'd0, relay_busy};
    swept_seen <= spine_swept;
    events_seen <= |spine_events;
    host_seen <= host_pending;
    rx_run_seen <= gate_rx_rst_n;
    tag_work_seen <= tag_work_pending;
    fence_seen <= tag_fence_pending;
    tag_swept_seen <= tag_swept;
    reset_seen_n <= core_reset_n;
  end

  // SWEEPS AND RESET WINDOW
  logic [4:0] window_count;
  logic       reset_window;
  logic       all_open;
  logic       controller_open;

  // Every gate stays open through core reset and the 16 cycles after it, and until every sweep is done.
  always_ff @(posedge core_root) begin
    if (!reset_seen_n) begin
      window_count <= 5'd0;
    end else if (!window_count[4]) begin
      window_count <= window_count + 5'd1;
    end
  end

  assign reset_window = ~window_count[4];
  assign all_open = reset_window | ~controller_open;

  // gate_open reaches every slice and the register file, so it comes from a copy in the spine, at most
  // 300 um from any of them and a cycle behind the controller's own register. The gates stay open for 8
  // cycles after the controller's register rises, so every slice still has a clock when it takes gate_open.
  logic spine_open;

  always_ff @(posedge core_root) begin
    controller_open <= ~reset_window & (&swept_seen) & tag_swept_seen;
    spine_open <= controller_open;
  end

  assign gate_open = spine_open;

  // GATE CONTROLLER
  // Each hold flop stays set for 8 idle cycles after its last active one. A slice gate also opens straight
  // from its wake synchronizer through one OR gate, which saves a cycle on a stopped slice. The inputs are a
  // cycle or two old here, which only delays a gate's closing, because every request that can start work in
  // a stopped region (wake, host access, tag command, fence, rx and core reset) is a level that stays up
  // until the region has served it.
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

  assign slice_active = {8{all_open | fence_seen}} | busy_seen | ~rx_run_seen | host_seen | wake_sync;
  assign slice_enable = wake_sync | slice_hold;
  assign tag_active = all_open | (|slice_hold) | (|wake_sync) | tag_work_seen | fence_seen | ~tag_swept_seen;
  assign events_active = all_open | (|slice_hold) | (|wake_sync) | events_seen | ~(&rx_run_seen);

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
