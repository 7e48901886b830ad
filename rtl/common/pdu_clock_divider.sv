// Divide-by-two clock that passes every other edge of its source through a clock gate.
module pdu_clock_divider (
  input  logic clk,
  input  logic run,
  input  logic test_enable,
  output logic phase,
  output logic clk_out
);

  logic pass;

  // The divided clock is the source gated, not a flop output, so its edges stay aligned with the source edges.
  always_ff @(posedge clk) begin
    pass <= run & ~pass;
  end

  pdu_clock_gate u_gate (
    .clk         (clk),
    .enable      (pass),
    .test_enable (test_enable),
    .gated_clk   (clk_out)
  );

  assign phase = pass;

endmodule
