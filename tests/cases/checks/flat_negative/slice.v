module trunk_case (core_clk,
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

 wire cfg_clk;
 wire core_root;
 wire en_slice0;
 wire gclk_slice0;
 wire pass_n;
 wire q0;
 wire q1;
 wire q10;
 wire q11;
 wire q12;
 wire q13;
 wire q14;
 wire q15;
 wire q16;
 wire q17;
 wire q18;
 wire q19;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire q7;
 wire q8;
 wire q9;
 wire rx_root0;
 wire test_mode_n;
 wire x1;
 wire x10;
 wire x11;
 wire x12;
 wire x13;
 wire x14;
 wire x15;
 wire x16;
 wire x17;
 wire x18;
 wire x19;
 wire x2;
 wire x20;
 wire x3;
 wire x4;
 wire x5;
 wire x6;
 wire x7;
 wire x8;
 wire x9;

 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_0 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_10_5 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_12_6 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_14_7 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_16_8 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_18_9 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_20_10 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_22_11 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_24_12 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_26_13 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_28_14 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_2_1 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_30_15 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_32_16 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_34_17 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_36_18 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_38_19 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_40_20 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_42_21 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_44_22 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_46_23 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_48_24 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_4_2 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_50_25 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_52_26 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_54_27 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_56_28 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_58_29 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_60_30 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_62_31 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_64_32 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_65_33 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_6_3 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_8_4 ();
 BUFx2_ASAP7_75t_R out_buf (.A(q19),
    .Y(q_out));
 DFFHQNx1_ASAP7_75t_R \u_clocking.u_cfg_divider.pass_reg  (.CLK(core_root),
    .D(pass_n),
    .QN(pass_n));
 ICGx4_ASAP7_75t_R \u_clocking.u_cfg_divider.u_gate.u_icg  (.ENA(pass_n),
    .GCLK(cfg_clk),
    .SE(test_mode),
    .CLK(core_root));
 INVx1_ASAP7_75t_R \u_clocking.u_core_mux.u_invert  (.A(test_mode),
    .Y(test_mode_n));
 AO22x2_ASAP7_75t_R \u_clocking.u_core_mux.u_select  (.A1(core_clk),
    .A2(test_mode_n),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(core_root));
 ICGx4_ASAP7_75t_R \u_clocking.u_gate_slice0.u_icg  (.ENA(en_slice0),
    .GCLK(gclk_slice0),
    .SE(test_mode),
    .CLK(core_root));
 DFFHQNx1_ASAP7_75t_R \u_clocking.u_hold_slice0_reg  (.CLK(core_root),
    .D(d_in),
    .QN(en_slice0));
 AO22x2_ASAP7_75t_R \u_clocking.u_rx_mux0.u_select  (.A1(rx_clk0),
    .A2(test_mode_n),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(rx_root0));
 DFFHQNx1_ASAP7_75t_R \u_regs.state_reg[0]  (.CLK(cfg_clk),
    .D(x13),
    .QN(q12));
 DFFHQNx1_ASAP7_75t_R \u_regs.state_reg[1]  (.CLK(cfg_clk),
    .D(x14),
    .QN(q13));
 DFFHQNx1_ASAP7_75t_R \u_regs.state_reg[2]  (.CLK(cfg_clk),
    .D(x15),
    .QN(q14));
 DFFHQNx1_ASAP7_75t_R \u_regs.state_reg[3]  (.CLK(cfg_clk),
    .D(x16),
    .QN(q15));
 DFFHQNx1_ASAP7_75t_R \u_rx0.state_reg[0]  (.CLK(rx_root0),
    .D(x17),
    .QN(q16));
 DFFHQNx1_ASAP7_75t_R \u_rx0.state_reg[1]  (.CLK(rx_root0),
    .D(x18),
    .QN(q17));
 DFFHQNx1_ASAP7_75t_R \u_rx0.state_reg[2]  (.CLK(rx_root0),
    .D(x19),
    .QN(q18));
 DFFHQNx1_ASAP7_75t_R \u_rx0.state_reg[3]  (.CLK(rx_root0),
    .D(x20),
    .QN(q19));
 DFFHQNx1_ASAP7_75t_R \u_slice0.state_reg[0]  (.CLK(gclk_slice0),
    .D(x1),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_R \u_slice0.state_reg[10]  (.CLK(gclk_slice0),
    .D(x11),
    .QN(q10));
 DFFHQNx1_ASAP7_75t_R \u_slice0.state_reg[11]  (.CLK(gclk_slice0),
    .D(x12),
    .QN(q11));
 DFFHQNx1_ASAP7_75t_R \u_slice0.state_reg[1]  (.CLK(gclk_slice0),
    .D(x2),
    .QN(q1));
 DFFHQNx1_ASAP7_75t_R \u_slice0.state_reg[2]  (.CLK(gclk_slice0),
    .D(x3),
    .QN(q2));
 DFFHQNx1_ASAP7_75t_R \u_slice0.state_reg[3]  (.CLK(gclk_slice0),
    .D(x4),
    .QN(q3));
 DFFHQNx1_ASAP7_75t_R \u_slice0.state_reg[4]  (.CLK(gclk_slice0),
    .D(x5),
    .QN(q4));
 DFFHQNx1_ASAP7_75t_R \u_slice0.state_reg[5]  (.CLK(gclk_slice0),
    .D(x6),
    .QN(q5));
 DFFHQNx1_ASAP7_75t_R \u_slice0.state_reg[6]  (.CLK(gclk_slice0),
    .D(x7),
    .QN(q6));
 DFFHQNx1_ASAP7_75t_R \u_slice0.state_reg[7]  (.CLK(gclk_slice0),
    .D(x8),
    .QN(q7));
 DFFHQNx1_ASAP7_75t_R \u_slice0.state_reg[8]  (.CLK(gclk_slice0),
    .D(x9),
    .QN(q8));
 DFFHQNx1_ASAP7_75t_R \u_slice0.state_reg[9]  (.CLK(gclk_slice0),
    .D(x10),
    .QN(q9));
 XOR2xp5_ASAP7_75t_R x_1 (.A(d_in),
    .B(d_in),
    .Y(x1));
 XOR2xp5_ASAP7_75t_R x_10 (.A(q8),
    .B(d_in),
    .Y(x10));
 XOR2xp5_ASAP7_75t_R x_11 (.A(q9),
    .B(d_in),
    .Y(x11));
 XOR2xp5_ASAP7_75t_R x_12 (.A(q10),
    .B(d_in),
    .Y(x12));
 XOR2xp5_ASAP7_75t_R x_13 (.A(q11),
    .B(d_in),
    .Y(x13));
 XOR2xp5_ASAP7_75t_R x_14 (.A(q12),
    .B(d_in),
    .Y(x14));
 XOR2xp5_ASAP7_75t_R x_15 (.A(q13),
    .B(d_in),
    .Y(x15));
 XOR2xp5_ASAP7_75t_R x_16 (.A(q14),
    .B(d_in),
    .Y(x16));
 XOR2xp5_ASAP7_75t_R x_17 (.A(q15),
    .B(d_in),
    .Y(x17));
 XOR2xp5_ASAP7_75t_R x_18 (.A(q16),
    .B(d_in),
    .Y(x18));
 XOR2xp5_ASAP7_75t_R x_19 (.A(q17),
    .B(d_in),
    .Y(x19));
 XOR2xp5_ASAP7_75t_R x_2 (.A(q0),
    .B(d_in),
    .Y(x2));
 XOR2xp5_ASAP7_75t_R x_20 (.A(q18),
    .B(d_in),
    .Y(x20));
 XOR2xp5_ASAP7_75t_R x_3 (.A(q1),
    .B(d_in),
    .Y(x3));
 XOR2xp5_ASAP7_75t_R x_4 (.A(q2),
    .B(d_in),
    .Y(x4));
 XOR2xp5_ASAP7_75t_R x_5 (.A(q3),
    .B(d_in),
    .Y(x5));
 XOR2xp5_ASAP7_75t_R x_6 (.A(q4),
    .B(d_in),
    .Y(x6));
 XOR2xp5_ASAP7_75t_R x_7 (.A(q5),
    .B(d_in),
    .Y(x7));
 XOR2xp5_ASAP7_75t_R x_8 (.A(q6),
    .B(d_in),
    .Y(x8));
 XOR2xp5_ASAP7_75t_R x_9 (.A(q7),
    .B(d_in),
    .Y(x9));
endmodule
