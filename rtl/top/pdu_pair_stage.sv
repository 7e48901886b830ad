// Register stage beside a lane pair for the resets and the fence that reach its two slices.
module pdu_pair_stage (
  input  logic        core_clk,                  // ungated branch
  input  logic        core_reset_n,
  input  logic [1:0]  gate_rx_rst_n,
  input  logic        tag_fence_req,
  input  logic [10:0] tag_fence_tag,
  output logic        slice_reset_n,
  output logic [1:0]  slice_rx_reset_n,
  output logic        fence_req,
  output logic [10:0] fence_tag
);

  // Plain copies without a reset term. Each level is a cycle older at the slices than at the
  // units in the centre column, which the reset rules and the fence count.
  always_ff @(posedge core_clk) begin
    slice_reset_n <= core_reset_n;
    slice_rx_reset_n <= gate_rx_rst_n;
    fence_req <= tag_fence_req;
    fence_tag <= tag_fence_tag;
  end

  // The state means nothing from power-up until a reset has reached it, so the assertions wait until
  // the reset has been low on four edges. Only the first three edges can show a low that no pin
  // drove, because the synchronizer's two flops and the lane pair's copy power up at any level, and a
  // core reset lasts at least 18 cycles. The sign-off simulator even starts this copy at zero,
  // whatever start it is given. Each low edge shifts a 16-bit mark into a chain and only a full chain
  // counts, so a start from all ones never arms the assertions early and a random one would need at
  // least two places holding the mark. The chain is sampled with the property, because the disable
  // condition reads current values. It feeds the assertions alone and leaves no cell.
  localparam int          MARK_EDGES = 4;
  localparam logic [15:0] RESET_MARK = 16'h5A3C;
  localparam logic [MARK_EDGES-1:0][15:0] MARK_CHAIN = {MARK_EDGES{RESET_MARK}};

  logic [MARK_EDGES-1:0][15:0] reset_mark;

  always_ff @(posedge core_clk) begin
    if (!slice_reset_n) begin
      reset_mark <= {reset_mark[MARK_EDGES-2:0], RESET_MARK};
    end
  end

  // STAGE ASSERTIONS
  // The constraints give the copied tag two cycles to reach the slices, which holds only while
  // the tag stands still under the request.
  fence_tag_held: assert property (
    @(posedge core_clk) disable iff (!slice_reset_n)
    (reset_mark == MARK_CHAIN && fence_req) |-> $stable(fence_tag)
  ) else $error("fence_tag changed while fence_req was high");

endmodule
