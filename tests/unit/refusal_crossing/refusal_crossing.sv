// Refusal return of the ingress FIFO under resets of either side, with asynchronous clocks.
module refusal_crossing (
  input logic        core_clk,
  input logic        rx_clk,
  input logic        core_rst_n,
  input logic        gate_rx_rst_n,
  input logic        rx_rst_n,
  input logic        gate_open,
  input logic        pipeline_busy,
  input logic        refuse_valid,
  input logic [1:0]  refuse_pick
);

  logic        rx_ready;
  logic        rx_refuse_valid;
  logic [7:0]  rx_refuse_conn;
  logic [31:0] rx_refuse_seq;
  logic [15:0] rx_refuse_len;
  logic        fifo_reset;
  logic        refuse_ready;
  logic [7:0]  refuse_conn;
  logic [31:0] refuse_seq;
  logic [15:0] refuse_len;

  // MODEL SIZE
  // The FIFO stays empty, so the read pointer is zero whenever the hold looks at it, and one
  // refusal differs from the next in two bits of its connection. Neither changes the crossing.
  assign refuse_conn = {6'd0, refuse_pick};
  assign refuse_seq = 32'd0;
  assign refuse_len = 16'd0;

  ingress_crossings u_ingress (
    .core_clk        (core_clk),
    .rx_clk          (rx_clk),
    .core_rst_n      (core_rst_n),
    .gate_rx_rst_n   (gate_rx_rst_n),
    .rx_rst_n        (rx_rst_n),
    .gate_open       (gate_open),
    .pipeline_busy   (pipeline_busy),
    .gate_wptr_sync  (4'd0),
    .rx_valid        (1'b0),
    .rx_first        (1'b0),
    .rx_last         (1'b0),
    .head_pop        (1'b0),
    .refuse_valid    (refuse_valid),
    .refuse_conn     (refuse_conn),
    .refuse_seq      (refuse_seq),
    .refuse_len      (refuse_len),
    .rx_ready        (rx_ready),
    .rx_refuse_valid (rx_refuse_valid),
    .rx_refuse_conn  (rx_refuse_conn),
    .rx_refuse_seq   (rx_refuse_seq),
    .rx_refuse_len   (rx_refuse_len),
    .fifo_reset      (fifo_reset),
    .refuse_ready    (refuse_ready)
  );

  // CLOCK EDGES
  // Registers on $global_clock see every step. A design register takes, at its clock's edge, the
  // values of the step before, which the _last copies keep.
  logic        core_clk_last = 1'b1;
  logic        rx_clk_last = 1'b1;
  logic        core_rst_n_last;
  logic        gate_rx_rst_n_last;
  logic        rx_rst_n_last;
  logic        refuse_taken_last;
  logic [55:0] refuse_fields_last;
  logic        core_edge;
  logic        rx_edge;

  always @($global_clock) begin
    core_clk_last <= core_clk;
    rx_clk_last <= rx_clk;
    core_rst_n_last <= core_rst_n;
    gate_rx_rst_n_last <= gate_rx_rst_n;
    rx_rst_n_last <= rx_rst_n;
    refuse_taken_last <= refuse_valid & refuse_ready;
    refuse_fields_last <= {refuse_conn, refuse_seq, refuse_len};
  end

  assign core_edge = core_clk & ~core_clk_last;
  assign rx_edge = rx_clk & ~rx_clk_last;

  // POWER-UP
  // All resets start low together, for 18 edges of both clocks at once, the longest minimum low
  // time. Every register and synchronizer stage then has a known value and the handshake has
  // settled before the clocks run free.
  logic [4:0] powerup_edges = 5'd0;
  logic       powered;

  assign powered = powerup_edges == 5'd18;

  always @($global_clock) begin
    if (!powered && rx_edge)
      powerup_edges <= powerup_edges + 5'd1;
  end

  always_comb begin
    if (!powered) begin
      assume (core_clk == rx_clk);
      assume (!core_rst_n && !gate_rx_rst_n && !rx_rst_n);
    end
`ifdef CORE_RESET_ONLY
    else begin
      assume (rx_rst_n);
    end
`endif
  end

`ifndef BACK_TO_BACK
  // The core side's copy of the rx reset passes the top's synchronizer on core_clk.
  logic [1:0] rx_rst_core = 2'b00;

  always_ff @(posedge core_clk) begin
    rx_rst_core <= {rx_rst_core[0], rx_rst_n};
  end

  always_comb begin
    assume (gate_rx_rst_n == rx_rst_core[1]);
  end
`endif

  // PIPELINE
  // A held core side takes no new segment, so once a core edge has sampled the pipeline idle
  // during a hold, it stays idle and raises no refusal until the hold ends. An edge samples the
  // values of the step before it.
  logic pipeline_step = 1'b1;
  logic held_step = 1'b0;
  logic idle_held = 1'b0;

  always @($global_clock) begin
    pipeline_step <= pipeline_busy || refuse_valid;
    held_step <= fifo_reset;
    if (core_edge)
      idle_held <= held_step && (idle_held || !pipeline_step);
  end

  always_comb begin
    if (powered && idle_held && fifo_reset)
      assume (!pipeline_busy && !refuse_valid);
  end

  // CLOCK RATE
  // Each clock runs free with its own phase, but an rx period (2.56 ns) spans between three and
  // four core periods (0.709 ns). We allow two to five core edges from one rx edge to the next.
  logic [2:0] core_edges = 3'd0;
  logic [2:0] core_edges_now;

  always_comb begin
    core_edges_now = core_edges + (core_edge ? 3'd1 : 3'd0);
    if (powered) begin
      assume (core_edges_now <= 3'd5);
      if (rx_edge)
        assume (core_edges_now >= 3'd2);
    end
    if (rx_edge)
      core_edges_now = 3'd0;
  end

  always @($global_clock) begin
    core_edges <= core_edges_now;
  end

  // RESET LENGTHS
  // A pin's minimum low time, counted in the edges of each clock that any window of that length
  // contains: 18 core cycles span four rx edges, four rx cycles span 14 core edges.
  reset_length #(
    .CORE_EDGES (18),
    .RX_EDGES   (4)
  ) u_core_rst_length (
    .core_edge (core_edge),
    .rx_edge   (rx_edge),
    .pin_n     (core_rst_n)
  );

`ifdef BACK_TO_BACK
  reset_length #(
    .CORE_EDGES (14),
    .RX_EDGES   (4)
  ) u_gate_rx_rst_length (
    .core_edge (core_edge),
    .rx_edge   (rx_edge),
    .pin_n     (gate_rx_rst_n)
  );
`endif

  reset_length #(
    .CORE_EDGES (14),
    .RX_EDGES   (4)
  ) u_rx_rst_length (
    .core_edge (core_edge),
    .rx_edge   (rx_edge),
    .pin_n     (rx_rst_n)
  );

  // RESET WINDOW
  // A refusal taken or still crossing from a reset pin's fall until both sides have left the
  // hold may be dropped. The window closes once no pin is low or still in an rx synchronizer
  // stage, and the core side has stayed out of its hold with rx_ready up for four edges of each
  // clock, long enough for a request still crossing either way to have held its side again.
  logic       reset_window = 1'b1;
  logic       reset_window_now;
  logic [1:0] rx_high_edges = 2'd0;
  logic [1:0] rx_low_edges = 2'd0;
  logic [2:0] ready_edges = 3'd0;
  logic [2:0] open_edges = 3'd0;
  logic [2:0] open_edges_now;
  logic [1:0] rx_high_edges_now;
  logic [1:0] rx_low_edges_now;
  logic [2:0] ready_edges_now;
  logic       core_pins_high = 1'b0;
  logic       core_pins_high_now;
  logic       pins_low;

  assign pins_low = !core_rst_n || !gate_rx_rst_n || !rx_rst_n;

  always_comb begin
    rx_high_edges_now = rx_high_edges;
    rx_low_edges_now = rx_low_edges;
    ready_edges_now = ready_edges;
    open_edges_now = open_edges;
    if (rx_edge) begin
      rx_high_edges_now = !rx_rst_n_last ? 2'd0 : rx_high_edges == 2'd3 ? 2'd3 : rx_high_edges + 2'd1;
      rx_low_edges_now = rx_rst_n_last ? 2'd0 : rx_low_edges == 2'd3 ? 2'd3 : rx_low_edges + 2'd1;
      ready_edges_now = !rx_ready ? 3'd0 : ready_edges == 3'd4 ? 3'd4 : ready_edges + 3'd1;
    end
    if (core_edge)
      open_edges_now = open_edges == 3'd4 ? 3'd4 : open_edges + 3'd1;
    if (pins_low || fifo_reset || !rx_ready) begin
      ready_edges_now = 3'd0;
      open_edges_now = 3'd0;
    end
    core_pins_high_now = core_edge ? core_rst_n_last && gate_rx_rst_n_last : core_pins_high;
    reset_window_now = pins_low || (reset_window &&
      !(rx_high_edges_now == 2'd3 && core_pins_high_now && ready_edges_now == 3'd4 && open_edges_now == 3'd4));
  end

  // A core reset drops the refusal in the crossing. Its window closes like the window of any reset.
  logic core_window = 1'b1;
  logic core_window_now;

  assign core_window_now = !core_rst_n || (core_window &&
    !(rx_high_edges_now == 2'd3 && core_pins_high_now && ready_edges_now == 3'd4 && open_edges_now == 3'd4));

  always @($global_clock) begin
    core_window <= core_window_now;
  end

  always @($global_clock) begin
    rx_high_edges <= rx_high_edges_now;
    rx_low_edges <= rx_low_edges_now;
    ready_edges <= ready_edges_now;
    open_edges <= open_edges_now;
    core_pins_high <= core_pins_high_now;
    reset_window <= reset_window_now;
  end

`ifndef BACK_TO_BACK
  // SPACED RESETS
  // A reset pin falls only once the window of the last reset has closed, so a reset never meets
  // the end of an earlier handshake.
  always_comb begin
    if (powered && ((core_rst_n_last && !core_rst_n) || (rx_rst_n_last && !rx_rst_n)))
      assume (!reset_window);
  end
`endif

  // REFUSAL SCOREBOARD
  // At most one refusal crosses at a time. A refusal that met a core reset's window is excused and
  // may be delivered once or never. An rx reset excuses none. The core side writes the fields whenever it takes a refusal, so
  // a write within the last core period before an rx edge leaves the fields still settling there.
  logic        refuse_taken;
  logic        pulse;
  logic        rx_ready_last = 1'b0;

  always @($global_clock) begin
    if (rx_edge)
      rx_ready_last <= rx_ready;
  end

  logic        expected = 1'b0;
  logic        excused = 1'b0;
  logic [55:0] expected_fields;
  logic        expected_now;
  logic        excused_now;
  logic [55:0] expected_fields_now;
  logic        fields_settling = 1'b0;
  logic        fields_settling_now;

  assign refuse_taken = core_edge && refuse_taken_last;
  assign pulse = rx_edge && rx_refuse_valid;

  always_comb begin
    expected_now = expected;
    excused_now = excused || core_window_now;
    expected_fields_now = expected_fields;
    if (pulse)
      expected_now = 1'b0;
    if (refuse_taken) begin
      expected_now = 1'b1;
      excused_now = core_window_now || !core_rst_n_last;
      expected_fields_now = refuse_fields_last;
    end
    fields_settling_now = !rx_edge && (refuse_taken || (fields_settling && !core_edge));
  end

  always @($global_clock) begin
    expected <= expected_now;
    excused <= excused_now;
    expected_fields <= expected_fields_now;
    fields_settling <= fields_settling_now;
  end

`ifndef REACH
  // PROPERTIES
  always_comb begin
    if (powered) begin
      if (pulse) begin
        stale_pulse: assert (expected);
        pulse_fields: assert (!expected || {rx_refuse_conn, rx_refuse_seq, rx_refuse_len} == expected_fields);
        settled_fields: assert (!fields_settling);
      end
      if (refuse_taken)
        lost_before_next: assert (!expected || excused || core_window_now || pulse);
      lost_acknowledge: assert (!(refuse_ready && expected_now && !excused_now));
      held_rx_pulse: assert (!(rx_low_edges_now == 2'd3 && rx_refuse_valid));
      if (rx_edge && rx_ready && !rx_ready_last)
        sent_before_ready: assert (!(expected_now && !excused_now));
    end
  end
`endif

`ifdef REACH
  // REACH
  // Fails once a refusal is delivered after a core reset that followed an earlier delivery.
  logic delivered = 1'b0;
  logic core_reset_after_delivery = 1'b0;

  always @($global_clock) begin
    if (powered && pulse && expected)
      delivered <= 1'b1;
    if (powered && delivered && core_edge && !core_rst_n_last)
      core_reset_after_delivery <= 1'b1;
  end

  always_comb begin
    if (powered && pulse && expected && !excused_now)
      refusal_after_core_reset: assert (!core_reset_after_delivery);
  end
`endif

endmodule

module reset_length #(
  parameter int CORE_EDGES = 18,
  parameter int RX_EDGES   = 4
) (
  input logic core_edge,
  input logic rx_edge,
  input logic pin_n
);

  logic       pin_n_last = 1'b1;
  logic [4:0] core_edges = 5'd0;
  logic [2:0] rx_edges = 3'd0;
  logic [4:0] core_edges_now;
  logic [2:0] rx_edges_now;

  // Edges that sampled the pin low since it fell.
  always_comb begin
    core_edges_now = 5'd0;
    rx_edges_now = 3'd0;
    if (!pin_n_last) begin
      core_edges_now = core_edges + (core_edge && core_edges != 5'd31 ? 5'd1 : 5'd0);
      rx_edges_now = rx_edges + (rx_edge && rx_edges != 3'd7 ? 3'd1 : 3'd0);
    end
    if (!pin_n_last && pin_n)
      assume (core_edges_now >= CORE_EDGES && rx_edges_now >= RX_EDGES);
  end

  always @($global_clock) begin
    pin_n_last <= pin_n;
    core_edges <= core_edges_now;
    rx_edges <= rx_edges_now;
  end

endmodule
