// Tag table of 2048 entries of 117 bits, held in three 39-bit macros side by side.
module pdu_tag_table (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [10:0]  addr,
  input  logic [116:0] wdata,
  output logic [116:0] rdata
);

  pdu_sram_2048x39 u_bank0 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[38:0]),
    .rdata (rdata[38:0])
  );

  pdu_sram_2048x39 u_bank1 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[77:39]),
    .rdata (rdata[77:39])
  );

  pdu_sram_2048x39 u_bank2 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[116:78]),
    .rdata (rdata[116:78])
  );

endmodule
