// Reset synchronizer that asserts and releases on clock edges.
module pdu_sync_reset (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Plain flops on the pin level with no asynchronous clear, so assertion is synchronous too.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
