// Synchronizers of the refusal crossing check, whose first flop may resolve a just-launched change either way.
module pdu_sync #(
  parameter int    WIDTH  = 1,
  parameter string SOURCE = "pin"    // launching clock: "core", "rx" or an asynchronous "pin"
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic source_clock;

  if (SOURCE == "core") begin : g_core
    assign source_clock = pdu_ingress.core_clk;
  end else if (SOURCE == "rx") begin : g_rx
    assign source_clock = pdu_ingress.rx_clk;
  end else begin : g_pin
    assign source_clock = 1'b0;
  end

  wire              [WIDTH-1:0] late;  // left undriven, so the formal flow makes it a free input
  logic [WIDTH-1:0] launched;          // d as it was before the last source edge
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] in_flight;
  logic             parity;            // flips at every destination edge
  logic             source_parity;     // parity seen at the last source edge
  logic             fresh;

  // LAUNCH WINDOW
  // Each crossing path is bounded to one core period, shorter than an rx period. So only a change
  // launched at the latest source edge, after the last destination edge, may still be in flight,
  // and only until the first flop has taken it once.
  always_ff @(posedge source_clock) begin
    launched <= d;
    source_parity <= parity;
  end

  // A pin has no launching clock, and is already free in the check to change at any step.
  assign fresh = SOURCE != "pin" && source_parity == parity;
  assign in_flight = {WIDTH{fresh}} & (d ^ launched) & ~(stage1 ^ launched);

  always_ff @(posedge clk) begin
    parity <= ~parity;
    stage1 <= d ^ (in_flight & late & (d ^ launched));
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule

module pdu_sync_reset #(
  parameter string SOURCE = "pin"
) (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  pdu_sync #(
    .WIDTH  (1),
    .SOURCE (SOURCE)
  ) u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (rst_n)
  );

endmodule
