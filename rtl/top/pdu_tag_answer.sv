// Copy of the tag answer's address and length for the slices of one side, registered in the spine.
module pdu_tag_answer (
  input  logic        core_clk,
  input  logic [95:0] table_rdata,
  output logic [63:0] tag_resp_addr,
  output logic [31:0] tag_resp_len
);

  // The copy takes the table's output in every cycle. A slice reads it only with its tag_resp
  // pulse, which the tag unit registers from the same read.
  always_ff @(posedge core_clk) begin
    tag_resp_addr <= table_rdata[63:0];
    tag_resp_len <= table_rdata[95:64];
  end

endmodule
