module scan_case (core_clk,
    rx_clk,
    test_mode,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input core_clk;
 input rx_clk;
 input test_mode;
 input scan_en;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire enable;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q3_n;
 wire \u_rx/q5 ;

 ICGx2_ASAP7_75t_R \u_clocking/u_gate_core/u_icg  (.CLK(core_clk),
    .ENA(enable),
    .GCLK(gated_clk),
    .SE(test_mode));
 SDFHx1_ASAP7_75t_R \state_reg[0]  (.CLK(gated_clk),
    .D(data_in),
    .QN(q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \state_reg[1]  (.CLK(gated_clk),
    .D(q0),
    .QN(q1),
    .SE(scan_en),
    .SI(q0));
 SDFHx1_ASAP7_75t_SL \state_reg[2]  (.CLK(core_clk),
    .D(q1),
    .QN(q2),
    .SE(scan_en),
    .SI(q1));
 BUFx2_ASAP7_75t_R scan_buffer (.A(q2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_rx/capture_reg  (.CLK(rx_clk),
    .D(data_in),
    .QN(q3),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R scan_invert (.A(q3),
    .Y(q3_n));
 SDFHx1_ASAP7_75t_R \u_rx/hold_reg  (.CLK(rx_clk),
    .D(q3),
    .QN(\u_rx/q5 ),
    .SE(scan_en),
    .SI(q3_n));
 AND2x2_ASAP7_75t_R enable_and (.A(q0),
    .B(q1),
    .Y(enable));
 assign scan_out[1] = \u_rx/q5 ;
endmodule
