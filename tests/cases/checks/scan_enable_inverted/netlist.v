module pdu (core_clk, scan_en, scan_in, d, q);
  input core_clk;
  input scan_en;
  input scan_in;
  input [1:0] d;
  output [1:0] q;
  wire enable_buffered;
  wire enable_low;
  wire enable_again;
  wire chain;

  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable_buffered));
  INVx1_ASAP7_75t_R enable_invert (.A(scan_en), .Y(enable_low));
  INVx1_ASAP7_75t_R enable_restore (.A(enable_low), .Y(enable_again));
  SDFHx1_ASAP7_75t_R \u_clocking.u_wptr_sync.stage1[0]$_DFF_P_  (.CLK(core_clk), .QN(chain), .D(d[0]), .SE(enable_buffered), .SI(scan_in));
  SDFHx1_ASAP7_75t_R \u_clocking.u_wptr_sync.stage1[1]$_DFF_P_  (.CLK(core_clk), .QN(q[1]), .D(d[1]), .SE(enable_again), .SI(chain));
  assign q[0] = chain;
endmodule
