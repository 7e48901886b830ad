`timescale 1ns/1ps

module xprop_harness;

  localparam real CORE_HALF_NS  = 0.3545;
  localparam real RX_HALF_NS    = 1.28;
  localparam int  RESET_CYCLES  = 64;
  localparam int  SETTLE_CYCLES = 16;    // cycles after release before sampling starts
  localparam int  RUN_CYCLES    = 3000;  // covers the context and tag sweeps
  localparam int  READ_LIMIT    = 200;
  localparam int  CONTROLS      = 35;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [117:0] scan_in = '0;
  logic [117:0] scan_out;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  // RX AND PLACEMENT LANES
`define LANE(n) \
  logic rx_clk``n = 1'b0; \
  logic rx_rst_n``n = 1'bx; \
  logic rx``n``_valid = 1'b0; \
  logic rx``n``_ready; \
  logic [255:0] rx``n``_data = '0; \
  logic rx``n``_first = 1'b0; \
  logic rx``n``_last = 1'b0; \
  logic [5:0] rx``n``_bytes = '0; \
  logic [7:0] rx``n``_conn = '0; \
  logic [31:0] rx``n``_seq = '0; \
  logic rx``n``_refuse_valid; \
  logic [7:0] rx``n``_refuse_conn; \
  logic [31:0] rx``n``_refuse_seq; \
  logic [15:0] rx``n``_refuse_len; \
  logic pl``n``_valid; \
  logic pl``n``_ready = 1'b1; \
  logic [63:0] pl``n``_addr; \
  logic [255:0] pl``n``_data; \
  logic [31:0] pl``n``_be; \
  initial begin \
    #(0.31 * (n + 1)); \
    forever #(RX_HALF_NS) rx_clk``n = ~rx_clk``n; \
  end

  `LANE(0)
  `LANE(1)
  `LANE(2)
  `LANE(3)
  `LANE(4)
  `LANE(5)
  `LANE(6)
  `LANE(7)

  // EVENTS AND REGISTER INTERFACE
  logic ev_valid;
  logic ev_ready = 1'b1;
  logic [127:0] ev_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic cfg_phase;

  pdu dut (.*);

  // CONTROL OUTPUTS
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS];

`define CONTROL(index, signal) \
  assign controls[index] = signal; \
  initial names[index] = `"signal`";

  `CONTROL(0, rx0_ready)
  `CONTROL(1, rx1_ready)
  `CONTROL(2, rx2_ready)
  `CONTROL(3, rx3_ready)
  `CONTROL(4, rx4_ready)
  `CONTROL(5, rx5_ready)
  `CONTROL(6, rx6_ready)
  `CONTROL(7, rx7_ready)
  `CONTROL(8, rx0_refuse_valid)
  `CONTROL(9, rx1_refuse_valid)
  `CONTROL(10, rx2_refuse_valid)
  `CONTROL(11, rx3_refuse_valid)
  `CONTROL(12, rx4_refuse_valid)
  `CONTROL(13, rx5_refuse_valid)
  `CONTROL(14, rx6_refuse_valid)
  `CONTROL(15, rx7_refuse_valid)
  `CONTROL(16, pl0_valid)
  `CONTROL(17, pl1_valid)
  `CONTROL(18, pl2_valid)
  `CONTROL(19, pl3_valid)
  `CONTROL(20, pl4_valid)
  `CONTROL(21, pl5_valid)
  `CONTROL(22, pl6_valid)
  `CONTROL(23, pl7_valid)
  `CONTROL(24, ev_valid)
  `CONTROL(25, s_axi_awready)
  `CONTROL(26, s_axi_wready)
  `CONTROL(27, s_axi_bvalid)
  `CONTROL(28, s_axi_bresp[0])
  `CONTROL(29, s_axi_bresp[1])
  `CONTROL(30, s_axi_arready)
  `CONTROL(31, s_axi_rvalid)
  `CONTROL(32, s_axi_rresp[0])
  `CONTROL(33, s_axi_rresp[1])
  `CONTROL(34, cfg_phase)

  // SAMPLING
  bit sampling = 1'b0;
  int samples = 0;
  int unknown_count [CONTROLS];
  realtime first_unknown [CONTROLS];

  always @(negedge core_clk) begin
    if (sampling) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown_count[i]++;
        end
      end
    end
  end

  // AXI READS
  // Handshakes complete on cfg_clk edges, which are the core edges that end a cycle with cfg_phase high.
  int failed_reads = 0;

  task automatic axi_read(input logic [31:0] address);
    int waited;
    @(negedge core_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (!(cfg_phase === 1'b1 && s_axi_arready === 1'b1)) begin
      @(negedge core_clk);
      waited++;
      if (waited > READ_LIMIT) begin
        $display("FAIL read 0x%08h: no address handshake within %0d cycles", address, READ_LIMIT);
        failed_reads++;
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (!(cfg_phase === 1'b1 && s_axi_rvalid === 1'b1)) begin
      @(negedge core_clk);
      waited++;
      if (waited > READ_LIMIT) begin
        $display("FAIL read 0x%08h: no read response within %0d cycles", address, READ_LIMIT);
        failed_reads++;
        return;
      end
    end
    $display("read 0x%08h: data 0x%08h resp %b", address, s_axi_rdata, s_axi_rresp);
    @(negedge core_clk);
  endtask

  // SEQUENCE
  initial begin
    #5;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    {rx_rst_n7, rx_rst_n6, rx_rst_n5, rx_rst_n4, rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0} = '0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    {rx_rst_n7, rx_rst_n6, rx_rst_n5, rx_rst_n4, rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0} = '1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    sampling = 1'b1;

    axi_read(32'h0000_0000);
    axi_read(32'h0000_0004);
    axi_read(32'h0000_0010);
    axi_read(32'h0000_1004);
    axi_read(32'h0000_0f00);
    repeat (RUN_CYCLES - 400) @(negedge core_clk);
    axi_read(32'h0000_0004);
    axi_read(32'h0000_1780);
    while (samples < RUN_CYCLES) @(negedge core_clk);
    sampling = 1'b0;

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] == 0) begin
        $display("control %s known in all %0d cycles", names[i], samples);
      end else begin
        $display("FAIL control %s unknown in %0d of %0d cycles, first at %0.3f ns",
                 names[i], unknown_count[i], samples, first_unknown[i]);
      end
    end
    $display("harness done: %0d controls, %0d cycles sampled from %0d cycles after release, %0d failed reads",
             CONTROLS, samples, SETTLE_CYCLES, failed_reads);
    $finish;
  end

endmodule
