// Root clock mux that selects scan_clk in test mode.
module pdu_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // Kit cells keep the select out of synthesis, so the tree scripts and constraints find it by name.
  // test_mode is static, so the select needs no glitch protection.
  INVx1_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
