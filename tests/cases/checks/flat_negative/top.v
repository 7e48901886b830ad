module flat_top (core_clk,
    d_in,
    q_out,
    rx_clk0,
    scan_clk,
    scan_en,
    test_mode);
 input core_clk;
 input d_in;
 output q_out;
 input rx_clk0;
 input scan_clk;
 input scan_en;
 input test_mode;

 wire a_in;
 wire a_out;
 wire b_in;
 wire b_out;

 BUFx2_ASAP7_75t_R in_buf (.A(d_in),
    .Y(a_in));
 BUFx2_ASAP7_75t_R mid_buf (.A(a_out),
    .Y(b_in));
 BUFx2_ASAP7_75t_R out_buf (.A(b_out),
    .Y(q_out));
 trunk_case u_slice0 (.core_clk(core_clk),
    .d_in(a_in),
    .q_out(a_out),
    .rx_clk0(rx_clk0),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode));
 trunk_case u_slice1 (.core_clk(core_clk),
    .d_in(b_in),
    .q_out(b_out),
    .rx_clk0(rx_clk0),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode));
endmodule
