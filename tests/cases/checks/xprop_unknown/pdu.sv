// Stand-in top whose event valid comes from a register that no reset reaches.
module pdu (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,
  input  logic          rx_clk0, rx_clk1, rx_clk2, rx_clk3, rx_clk4, rx_clk5, rx_clk6, rx_clk7,
  input  logic          rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3, rx_rst_n4, rx_rst_n5, rx_rst_n6, rx_rst_n7,
  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [85:0]   scan_in,
  output logic [85:0]   scan_out,
`define LANE_PORTS(n) \
  input  logic          rx``n``_valid, \
  output logic          rx``n``_ready, \
  input  logic [255:0]  rx``n``_data, \
  input  logic          rx``n``_first, \
  input  logic          rx``n``_last, \
  input  logic [5:0]    rx``n``_bytes, \
  input  logic [7:0]    rx``n``_conn, \
  input  logic [31:0]   rx``n``_seq, \
  output logic          rx``n``_refuse_valid, \
  output logic [7:0]    rx``n``_refuse_conn, \
  output logic [31:0]   rx``n``_refuse_seq, \
  output logic [15:0]   rx``n``_refuse_len, \
  output logic          pl``n``_valid, \
  input  logic          pl``n``_ready, \
  output logic [63:0]   pl``n``_addr, \
  output logic [255:0]  pl``n``_data, \
  output logic [31:0]   pl``n``_be,
  `LANE_PORTS(0)
  `LANE_PORTS(1)
  `LANE_PORTS(2)
  `LANE_PORTS(3)
  `LANE_PORTS(4)
  `LANE_PORTS(5)
  `LANE_PORTS(6)
  `LANE_PORTS(7)
  output logic          ev_valid,
  input  logic          ev_ready,
  output logic [127:0]  ev_data,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [31:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          cfg_phase
);

  logic event_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_phase <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      cfg_phase <= ~cfg_phase;
      if (cfg_phase && s_axi_arvalid && !s_axi_rvalid) begin
        s_axi_rvalid <= 1'b1;
      end else if (cfg_phase && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // The fault: no reset term, so the register keeps the unknown start value.
  always_ff @(posedge core_clk) begin
    event_pending <= event_pending | ~ev_ready;
  end

  assign ev_valid = event_pending;
  assign ev_data = '0;
  assign s_axi_arready = core_rst_n;
  assign s_axi_rdata = 32'h5044_5531;
  assign s_axi_rresp = 2'b00;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_bresp = 2'b00;
  assign scan_out = '0;
  assign {rx0_ready, rx1_ready, rx2_ready, rx3_ready, rx4_ready, rx5_ready, rx6_ready, rx7_ready} = '0;
  assign {rx0_refuse_valid, rx1_refuse_valid, rx2_refuse_valid, rx3_refuse_valid,
          rx4_refuse_valid, rx5_refuse_valid, rx6_refuse_valid, rx7_refuse_valid} = '0;
  assign {pl0_valid, pl1_valid, pl2_valid, pl3_valid, pl4_valid, pl5_valid, pl6_valid, pl7_valid} = '0;
  assign {rx0_refuse_conn, rx1_refuse_conn, rx2_refuse_conn, rx3_refuse_conn,
          rx4_refuse_conn, rx5_refuse_conn, rx6_refuse_conn, rx7_refuse_conn} = '0;
  assign {rx0_refuse_seq, rx1_refuse_seq, rx2_refuse_seq, rx3_refuse_seq,
          rx4_refuse_seq, rx5_refuse_seq, rx6_refuse_seq, rx7_refuse_seq} = '0;
  assign {rx0_refuse_len, rx1_refuse_len, rx2_refuse_len, rx3_refuse_len,
          rx4_refuse_len, rx5_refuse_len, rx6_refuse_len, rx7_refuse_len} = '0;
  assign {pl0_addr, pl1_addr, pl2_addr, pl3_addr, pl4_addr, pl5_addr, pl6_addr, pl7_addr} = '0;
  assign {pl0_data, pl1_data, pl2_data, pl3_data, pl4_data, pl5_data, pl6_data, pl7_data} = '0;
  assign {pl0_be, pl1_be, pl2_be, pl3_be, pl4_be, pl5_be, pl6_be, pl7_be} = '0;

endmodule
