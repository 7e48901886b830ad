// Top of the receive PDU engine: eight slices, their SRAMs, the tag unit, the event queue and the register file.
module pdu (
  // CLOCKS, RESETS AND TEST
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           cfg_rst_n,
  input  logic           rx_clk0,
  input  logic           rx_clk1,
  input  logic           rx_clk2,
  input  logic           rx_clk3,
  input  logic           rx_clk4,
  input  logic           rx_clk5,
  input  logic           rx_clk6,
  input  logic           rx_clk7,
  input  logic           rx_rst_n0,
  input  logic           rx_rst_n1,
  input  logic           rx_rst_n2,
  input  logic           rx_rst_n3,
  input  logic           rx_rst_n4,
  input  logic           rx_rst_n5,
  input  logic           rx_rst_n6,
  input  logic           rx_rst_n7,
  input  logic           scan_clk,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [117:0]   scan_in,
  output logic [117:0]   scan_out,

  // RX AND PLACEMENT PORTS OF SLICE 0
  input  logic           rx0_valid,
  output logic           rx0_ready,
  input  logic [255:0]   rx0_data,
  input  logic           rx0_first,
  input  logic           rx0_last,
  input  logic [5:0]     rx0_bytes,
  input  logic [7:0]     rx0_conn,
  input  logic [31:0]    rx0_seq,
  output logic           rx0_refuse_valid,
  output logic [7:0]     rx0_refuse_conn,
  output logic [31:0]    rx0_refuse_seq,
  output logic [15:0]    rx0_refuse_len,
  output logic           pl0_valid,
  input  logic           pl0_ready,
  output logic [63:0]    pl0_addr,
  output logic [255:0]   pl0_data,
  output logic [31:0]    pl0_be,

  // RX AND PLACEMENT PORTS OF SLICE 1
  input  logic           rx1_valid,
  output logic           rx1_ready,
  input  logic [255:0]   rx1_data,
  input  logic           rx1_first,
  input  logic           rx1_last,
  input  logic [5:0]     rx1_bytes,
  input  logic [7:0]     rx1_conn,
  input  logic [31:0]    rx1_seq,
  output logic           rx1_refuse_valid,
  output logic [7:0]     rx1_refuse_conn,
  output logic [31:0]    rx1_refuse_seq,
  output logic [15:0]    rx1_refuse_len,
  output logic           pl1_valid,
  input  logic           pl1_ready,
  output logic [63:0]    pl1_addr,
  output logic [255:0]   pl1_data,
  output logic [31:0]    pl1_be,

  // RX AND PLACEMENT PORTS OF SLICE 2
  input  logic           rx2_valid,
  output logic           rx2_ready,
  input  logic [255:0]   rx2_data,
  input  logic           rx2_first,
  input  logic           rx2_last,
  input  logic [5:0]     rx2_bytes,
  input  logic [7:0]     rx2_conn,
  input  logic [31:0]    rx2_seq,
  output logic           rx2_refuse_valid,
  output logic [7:0]     rx2_refuse_conn,
  output logic [31:0]    rx2_refuse_seq,
  output logic [15:0]    rx2_refuse_len,
  output logic           pl2_valid,
  input  logic           pl2_ready,
  output logic [63:0]    pl2_addr,
  output logic [255:0]   pl2_data,
  output logic [31:0]    pl2_be,

  // RX AND PLACEMENT PORTS OF SLICE 3
  input  logic           rx3_valid,
  output logic           rx3_ready,
  input  logic [255:0]   rx3_data,
  input  logic           rx3_first,
  input  logic           rx3_last,
  input  logic [5:0]     rx3_bytes,
  input  logic [7:0]     rx3_conn,
  input  logic [31:0]    rx3_seq,
  output logic           rx3_refuse_valid,
  output logic [7:0]     rx3_refuse_conn,
  output logic [31:0]    rx3_refuse_seq,
  output logic [15:0]    rx3_refuse_len,
  output logic           pl3_valid,
  input  logic           pl3_ready,
  output logic [63:0]    pl3_addr,
  output logic [255:0]   pl3_data,
  output logic [31:0]    pl3_be,

  // RX AND PLACEMENT PORTS OF SLICE 4
  input  logic           rx4_valid,
  output logic           rx4_ready,
  input  logic [255:0]   rx4_data,
  input  logic           rx4_first,
  input  logic           rx4_last,
  input  logic [5:0]     rx4_bytes,
  input  logic [7:0]     rx4_conn,
  input  logic [31:0]    rx4_seq,
  output logic           rx4_refuse_valid,
  output logic [7:0]     rx4_refuse_conn,
  output logic [31:0]    rx4_refuse_seq,
  output logic [15:0]    rx4_refuse_len,
  output logic           pl4_valid,
  input  logic           pl4_ready,
  output logic [63:0]    pl4_addr,
  output logic [255:0]   pl4_data,
  output logic [31:0]    pl4_be,

  // RX AND PLACEMENT PORTS OF SLICE 5
  input  logic           rx5_valid,
  output logic           rx5_ready,
  input  logic [255:0]   rx5_data,
  input  logic           rx5_first,
  input  logic           rx5_last,
  input  logic [5:0]     rx5_bytes,
  input  logic [7:0]     rx5_conn,
  input  logic [31:0]    rx5_seq,
  output logic           rx5_refuse_valid,
  output logic [7:0]     rx5_refuse_conn,
  output logic [31:0]    rx5_refuse_seq,
  output logic [15:0]    rx5_refuse_len,
  output logic           pl5_valid,
  input  logic           pl5_ready,
  output logic [63:0]    pl5_addr,
  output logic [255:0]   pl5_data,
  output logic [31:0]    pl5_be,

  // RX AND PLACEMENT PORTS OF SLICE 6
  input  logic           rx6_valid,
  output logic           rx6_ready,
  input  logic [255:0]   rx6_data,
  input  logic           rx6_first,
  input  logic           rx6_last,
  input  logic [5:0]     rx6_bytes,
  input  logic [7:0]     rx6_conn,
  input  logic [31:0]    rx6_seq,
  output logic           rx6_refuse_valid,
  output logic [7:0]     rx6_refuse_conn,
  output logic [31:0]    rx6_refuse_seq,
  output logic [15:0]    rx6_refuse_len,
  output logic           pl6_valid,
  input  logic           pl6_ready,
  output logic [63:0]    pl6_addr,
  output logic [255:0]   pl6_data,
  output logic [31:0]    pl6_be,

  // RX AND PLACEMENT PORTS OF SLICE 7
  input  logic           rx7_valid,
  output logic           rx7_ready,
  input  logic [255:0]   rx7_data,
  input  logic           rx7_first,
  input  logic           rx7_last,
  input  logic [5:0]     rx7_bytes,
  input  logic [7:0]     rx7_conn,
  input  logic [31:0]    rx7_seq,
  output logic           rx7_refuse_valid,
  output logic [7:0]     rx7_refuse_conn,
  output logic [31:0]    rx7_refuse_seq,
  output logic [15:0]    rx7_refuse_len,
  output logic           pl7_valid,
  input  logic           pl7_ready,
  output logic [63:0]    pl7_addr,
  output logic [255:0]   pl7_data,
  output logic [31:0]    pl7_be,

  // EVENTS
  output logic           ev_valid,
  input  logic           ev_ready,
  output logic [127:0]   ev_data,

  // HOST REGISTERS
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [31:0]    s_axi_awaddr,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [31:0]    s_axi_araddr,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,
  output logic           cfg_phase
);

  // CLOCKS AND RESETS
  logic        core_root;
  logic [7:0]  rx_root;
  logic [7:0]  slice_clk;
  logic        tag_clk;
  logic        events_clk;
  logic        cfg_clk;
  logic        divider_run;
  logic        core_reset_n;
  logic        cfg_reset_n;
  logic [7:0]  gate_rx_rst_n;

  pdu_resets u_resets (
    .core_root     (core_root),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .rx_rst_n      ({rx_rst_n7, rx_rst_n6, rx_rst_n5, rx_rst_n4, rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0}),
    .core_reset_n  (core_reset_n),
    .cfg_reset_n   (cfg_reset_n),
    .gate_rx_rst_n (gate_rx_rst_n),
    .divider_run   (divider_run)
  );

  // SLICE SIGNALS
  logic [7:0]    ctx_ce;
  logic [7:0]    ctx_we;
  logic [7:0]    ctx_addr [8];
  logic [191:0]  ctx_wdata [8];
  logic [191:0]  ctx_rdata [8];
  logic [7:0]    pool_ce;
  logic [7:0]    pool_we;
  logic [5:0]    pool_addr [8];
  logic [511:0]  pool_wdata [8];
  logic [511:0]  pool_rdata [8];
  logic [7:0]    tag_req;
  logic [87:0]   tag_req_tag;
  logic [63:0]   tag_req_conn;
  logic [7:0]    tag_resp;
  logic [7:0]    tag_resp_hit;
  logic [511:0]  tag_resp_addr;
  logic [255:0]  tag_resp_len;
  logic          tag_fence_req;
  logic [10:0]   tag_fence_tag;
  logic [7:0]    tag_fence_ack;
  logic          tag_fence_pending;
  logic          tag_swept;
  logic [7:0]    slice_ev_valid;
  logic [7:0]    slice_ev_ready;
  logic [255:0]  slice_ev_data;
  logic [7:0]    slice_ev_last;
  logic          events_busy;
  logic          queue_valid;
  logic          queue_ready;
  logic [127:0]  queue_data;
  logic [3:0]    slice_pl_valid;
  logic [3:0]    slice_pl_ready;
  logic [63:0]   slice_pl_addr [4];
  logic [255:0]  slice_pl_data [4];
  logic [31:0]   slice_pl_be [4];
  logic [7:0]    relay_held;
  logic [3:0]    relay_left;
  logic [3:0]    pair_reset_n;
  logic [7:0]    slice_rx_reset_n;
  logic [3:0]    pair_fence_req;
  logic [10:0]   pair_fence_tag [4];
  logic [63:0]   west_addr;
  logic [31:0]   west_len;
  logic [63:0]   east_addr;
  logic [31:0]   east_len;
  logic [7:0]    host_req;
  logic          host_we;
  logic [7:0]    host_addr;
  logic [31:0]   host_wdata;
  logic [7:0]    host_ack;
  logic [255:0]  host_rdata;
  logic [7:0]    host_pending;
  logic          tag_work_pending;
  logic [7:0]    gate_wake;
  logic [31:0]   gate_wptr;
  logic [31:0]   gate_wptr_sync;
  logic [7:0]    gate_busy;
  logic [7:0]    gate_swept;
  logic          gate_open;
  logic          tag_cmd_req;
  logic          tag_cmd_write;
  logic [10:0]   tag_cmd_index;
  logic [107:0]  tag_cmd_entry;
  logic          tag_cmd_ack;
  logic [107:0]  tag_cmd_rdata;
  logic          table_ce;
  logic          table_we;
  logic [10:0]   table_addr;
  logic [116:0]  table_wdata;
  logic [116:0]  table_rdata;

  pdu_clocking u_clocking (
    .core_clk          (core_clk),
    .rx_clk            ({rx_clk7, rx_clk6, rx_clk5, rx_clk4, rx_clk3, rx_clk2, rx_clk1, rx_clk0}),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .core_root         (core_root),
    .rx_root           (rx_root),
    .slice_clk         (slice_clk),
    .tag_clk           (tag_clk),
    .events_clk        (events_clk),
    .cfg_clk           (cfg_clk),
    .divider_run       (divider_run),
    .cfg_phase         (cfg_phase),
    .core_reset_n      (core_reset_n),
    .gate_rx_rst_n     (gate_rx_rst_n),
    .gate_wake         (gate_wake),
    .gate_wptr         (gate_wptr),
    .gate_wptr_sync    (gate_wptr_sync),
    .gate_busy         (gate_busy),
    .gate_swept        (gate_swept),
    .tag_swept         (tag_swept),
    .host_pending      (host_pending),
    .tag_work_pending  (tag_work_pending),
    .tag_fence_pending (tag_fence_pending),
    .events_pending    ({ev_valid, events_busy}),
    .relay_held        (relay_held),
    .relay_left        (relay_left),
    .gate_open         (gate_open)
  );

  // LANE PAIR STAGES
  // The resets and the fence reach each lane pair through a register stage beside its channel, because the
  // synchronizers in the spine and the tag unit are up to 500 um from a slice's pins.
  pdu_pair_stage u_pair_stage0 (
    .core_clk         (core_root),
    .core_reset_n     (core_reset_n),
    .gate_rx_rst_n    (gate_rx_rst_n[1:0]),
    .tag_fence_req    (tag_fence_req),
    .tag_fence_tag    (tag_fence_tag),
    .slice_reset_n    (pair_reset_n[0]),
    .slice_rx_reset_n (slice_rx_reset_n[1:0]),
    .fence_req        (pair_fence_req[0]),
    .fence_tag        (pair_fence_tag[0])
  );

  pdu_pair_stage u_pair_stage1 (
    .core_clk         (core_root),
    .core_reset_n     (core_reset_n),
    .gate_rx_rst_n    (gate_rx_rst_n[3:2]),
    .tag_fence_req    (tag_fence_req),
    .tag_fence_tag    (tag_fence_tag),
    .slice_reset_n    (pair_reset_n[1]),
    .slice_rx_reset_n (slice_rx_reset_n[3:2]),
    .fence_req        (pair_fence_req[1]),
    .fence_tag        (pair_fence_tag[1])
  );

  pdu_pair_stage u_pair_stage2 (
    .core_clk         (core_root),
    .core_reset_n     (core_reset_n),
    .gate_rx_rst_n    (gate_rx_rst_n[5:4]),
    .tag_fence_req    (tag_fence_req),
    .tag_fence_tag    (tag_fence_tag),
    .slice_reset_n    (pair_reset_n[2]),
    .slice_rx_reset_n (slice_rx_reset_n[5:4]),
    .fence_req        (pair_fence_req[2]),
    .fence_tag        (pair_fence_tag[2])
  );

  pdu_pair_stage u_pair_stage3 (
    .core_clk         (core_root),
    .core_reset_n     (core_reset_n),
    .gate_rx_rst_n    (gate_rx_rst_n[7:6]),
    .tag_fence_req    (tag_fence_req),
    .tag_fence_tag    (tag_fence_tag),
    .slice_reset_n    (pair_reset_n[3]),
    .slice_rx_reset_n (slice_rx_reset_n[7:6]),
    .fence_req        (pair_fence_req[3]),
    .fence_tag        (pair_fence_tag[3])
  );

  // SLICE 0
  pdu_slice u_slice0 (
    .core_clk        (slice_clk[0]),
    .rx_clk          (rx_root[0]),
    .core_rst_n      (pair_reset_n[0]),
    .rx_rst_n        (rx_rst_n0),
    .gate_rx_rst_n   (slice_rx_reset_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:0]),
    .scan_out        (scan_out[13:0]),
    .rx_valid        (rx0_valid),
    .rx_ready        (rx0_ready),
    .rx_data         (rx0_data),
    .rx_first        (rx0_first),
    .rx_last         (rx0_last),
    .rx_bytes        (rx0_bytes),
    .rx_conn         (rx0_conn),
    .rx_seq          (rx0_seq),
    .rx_refuse_valid (rx0_refuse_valid),
    .rx_refuse_conn  (rx0_refuse_conn),
    .rx_refuse_seq   (rx0_refuse_seq),
    .rx_refuse_len   (rx0_refuse_len),
    .pl_valid        (slice_pl_valid[0]),
    .pl_ready        (slice_pl_ready[0]),
    .pl_addr         (slice_pl_addr[0]),
    .pl_data         (slice_pl_data[0]),
    .pl_be           (slice_pl_be[0]),
    .ctx_ce          (ctx_ce[0]),
    .ctx_we          (ctx_we[0]),
    .ctx_addr        (ctx_addr[0]),
    .ctx_wdata       (ctx_wdata[0]),
    .ctx_rdata       (ctx_rdata[0]),
    .pool_ce         (pool_ce[0]),
    .pool_we         (pool_we[0]),
    .pool_addr       (pool_addr[0]),
    .pool_wdata      (pool_wdata[0]),
    .pool_rdata      (pool_rdata[0]),
    .tag_req         (tag_req[0]),
    .tag_req_tag     (tag_req_tag[10:0]),
    .tag_req_conn    (tag_req_conn[7:0]),
    .tag_resp        (tag_resp[0]),
    .tag_resp_hit    (tag_resp_hit[0]),
    .tag_resp_addr   (tag_resp_addr[63:0]),
    .tag_resp_len    (tag_resp_len[31:0]),
    .tag_fence_req   (pair_fence_req[0]),
    .tag_fence_tag   (pair_fence_tag[0]),
    .tag_fence_ack   (tag_fence_ack[0]),
    .ev_valid        (slice_ev_valid[0]),
    .ev_ready        (slice_ev_ready[0]),
    .ev_data         (slice_ev_data[31:0]),
    .ev_last         (slice_ev_last[0]),
    .host_req        (host_req[0]),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack[0]),
    .host_rdata      (host_rdata[31:0]),
    .gate_wake       (gate_wake[0]),
    .gate_wptr       (gate_wptr[3:0]),
    .gate_wptr_sync  (gate_wptr_sync[3:0]),
    .gate_busy       (gate_busy[0]),
    .gate_swept      (gate_swept[0]),
    .gate_open       (gate_open)
  );

  pdu_sram_256x128 u_ctx_main0 (
    .clk   (slice_clk[0]),
    .ce    (ctx_ce[0]),
    .we    (ctx_we[0]),
    .addr  (ctx_addr[0]),
    .wdata (ctx_wdata[0][127:0]),
    .rdata (ctx_rdata[0][127:0])
  );

  pdu_sram_256x64 u_ctx_run0 (
    .clk   (slice_clk[0]),
    .ce    (ctx_ce[0]),
    .we    (ctx_we[0]),
    .addr  (ctx_addr[0]),
    .wdata (ctx_wdata[0][191:128]),
    .rdata (ctx_rdata[0][191:128])
  );

  pdu_sram_64x256 u_pool_lo0 (
    .clk   (slice_clk[0]),
    .ce    (pool_ce[0]),
    .we    (pool_we[0]),
    .addr  (pool_addr[0]),
    .wdata (pool_wdata[0][255:0]),
    .rdata (pool_rdata[0][255:0])
  );

  pdu_sram_64x256 u_pool_hi0 (
    .clk   (slice_clk[0]),
    .ce    (pool_ce[0]),
    .we    (pool_we[0]),
    .addr  (pool_addr[0]),
    .wdata (pool_wdata[0][511:256]),
    .rdata (pool_rdata[0][511:256])
  );

  // SLICE 1
  pdu_slice u_slice1 (
    .core_clk        (slice_clk[1]),
    .rx_clk          (rx_root[1]),
    .core_rst_n      (pair_reset_n[0]),
    .rx_rst_n        (rx_rst_n1),
    .gate_rx_rst_n   (slice_rx_reset_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:14]),
    .scan_out        (scan_out[27:14]),
    .rx_valid        (rx1_valid),
    .rx_ready        (rx1_ready),
    .rx_data         (rx1_data),
    .rx_first        (rx1_first),
    .rx_last         (rx1_last),
    .rx_bytes        (rx1_bytes),
    .rx_conn         (rx1_conn),
    .rx_seq          (rx1_seq),
    .rx_refuse_valid (rx1_refuse_valid),
    .rx_refuse_conn  (rx1_refuse_conn),
    .rx_refuse_seq   (rx1_refuse_seq),
    .rx_refuse_len   (rx1_refuse_len),
    .pl_valid        (slice_pl_valid[1]),
    .pl_ready        (slice_pl_ready[1]),
    .pl_addr         (slice_pl_addr[1]),
    .pl_data         (slice_pl_data[1]),
    .pl_be           (slice_pl_be[1]),
    .ctx_ce          (ctx_ce[1]),
    .ctx_we          (ctx_we[1]),
    .ctx_addr        (ctx_addr[1]),
    .ctx_wdata       (ctx_wdata[1]),
    .ctx_rdata       (ctx_rdata[1]),
    .pool_ce         (pool_ce[1]),
    .pool_we         (pool_we[1]),
    .pool_addr       (pool_addr[1]),
    .pool_wdata      (pool_wdata[1]),
    .pool_rdata      (pool_rdata[1]),
    .tag_req         (tag_req[1]),
    .tag_req_tag     (tag_req_tag[21:11]),
    .tag_req_conn    (tag_req_conn[15:8]),
    .tag_resp        (tag_resp[1]),
    .tag_resp_hit    (tag_resp_hit[1]),
    .tag_resp_addr   (tag_resp_addr[127:64]),
    .tag_resp_len    (tag_resp_len[63:32]),
    .tag_fence_req   (pair_fence_req[0]),
    .tag_fence_tag   (pair_fence_tag[0]),
    .tag_fence_ack   (tag_fence_ack[1]),
    .ev_valid        (slice_ev_valid[1]),
    .ev_ready        (slice_ev_ready[1]),
    .ev_data         (slice_ev_data[63:32]),
    .ev_last         (slice_ev_last[1]),
    .host_req        (host_req[1]),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack[1]),
    .host_rdata      (host_rdata[63:32]),
    .gate_wake       (gate_wake[1]),
    .gate_wptr       (gate_wptr[7:4]),
    .gate_wptr_sync  (gate_wptr_sync[7:4]),
    .gate_busy       (gate_busy[1]),
    .gate_swept      (gate_swept[1]),
    .gate_open       (gate_open)
  );

  pdu_sram_256x128 u_ctx_main1 (
    .clk   (slice_clk[1]),
    .ce    (ctx_ce[1]),
    .we    (ctx_we[1]),
    .addr  (ctx_addr[1]),
    .wdata (ctx_wdata[1][127:0]),
    .rdata (ctx_rdata[1][127:0])
  );

  pdu_sram_256x64 u_ctx_run1 (
    .clk   (slice_clk[1]),
    .ce    (ctx_ce[1]),
    .we    (ctx_we[1]),
    .addr  (ctx_addr[1]),
    .wdata (ctx_wdata[1][191:128]),
    .rdata (ctx_rdata[1][191:128])
  );

  pdu_sram_64x256 u_pool_lo1 (
    .clk   (slice_clk[1]),
    .ce    (pool_ce[1]),
    .we    (pool_we[1]),
    .addr  (pool_addr[1]),
    .wdata (pool_wdata[1][255:0]),
    .rdata (pool_rdata[1][255:0])
  );

  pdu_sram_64x256 u_pool_hi1 (
    .clk   (slice_clk[1]),
    .ce    (pool_ce[1]),
    .we    (pool_we[1]),
    .addr  (pool_addr[1]),
    .wdata (pool_wdata[1][511:256]),
    .rdata (pool_rdata[1][511:256])
  );

  // SLICE 2
  pdu_slice u_slice2 (
    .core_clk        (slice_clk[2]),
    .rx_clk          (rx_root[2]),
    .core_rst_n      (pair_reset_n[1]),
    .rx_rst_n        (rx_rst_n2),
    .gate_rx_rst_n   (slice_rx_reset_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[41:28]),
    .scan_out        (scan_out[41:28]),
    .rx_valid        (rx2_valid),
    .rx_ready        (rx2_ready),
    .rx_data         (rx2_data),
    .rx_first        (rx2_first),
    .rx_last         (rx2_last),
    .rx_bytes        (rx2_bytes),
    .rx_conn         (rx2_conn),
    .rx_seq          (rx2_seq),
    .rx_refuse_valid (rx2_refuse_valid),
    .rx_refuse_conn  (rx2_refuse_conn),
    .rx_refuse_seq   (rx2_refuse_seq),
    .rx_refuse_len   (rx2_refuse_len),
    .pl_valid        (slice_pl_valid[2]),
    .pl_ready        (slice_pl_ready[2]),
    .pl_addr         (slice_pl_addr[2]),
    .pl_data         (slice_pl_data[2]),
    .pl_be           (slice_pl_be[2]),
    .ctx_ce          (ctx_ce[2]),
    .ctx_we          (ctx_we[2]),
    .ctx_addr        (ctx_addr[2]),
    .ctx_wdata       (ctx_wdata[2]),
    .ctx_rdata       (ctx_rdata[2]),
    .pool_ce         (pool_ce[2]),
    .pool_we         (pool_we[2]),
    .pool_addr       (pool_addr[2]),
    .pool_wdata      (pool_wdata[2]),
    .pool_rdata      (pool_rdata[2]),
    .tag_req         (tag_req[2]),
    .tag_req_tag     (tag_req_tag[32:22]),
    .tag_req_conn    (tag_req_conn[23:16]),
    .tag_resp        (tag_resp[2]),
    .tag_resp_hit    (tag_resp_hit[2]),
    .tag_resp_addr   (tag_resp_addr[191:128]),
    .tag_resp_len    (tag_resp_len[95:64]),
    .tag_fence_req   (pair_fence_req[1]),
    .tag_fence_tag   (pair_fence_tag[1]),
    .tag_fence_ack   (tag_fence_ack[2]),
    .ev_valid        (slice_ev_valid[2]),
    .ev_ready        (slice_ev_ready[2]),
    .ev_data         (slice_ev_data[95:64]),
    .ev_last         (slice_ev_last[2]),
    .host_req        (host_req[2]),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack[2]),
    .host_rdata      (host_rdata[95:64]),
    .gate_wake       (gate_wake[2]),
    .gate_wptr       (gate_wptr[11:8]),
    .gate_wptr_sync  (gate_wptr_sync[11:8]),
    .gate_busy       (gate_busy[2]),
    .gate_swept      (gate_swept[2]),
    .gate_open       (gate_open)
  );

  pdu_sram_256x128 u_ctx_main2 (
    .clk   (slice_clk[2]),
    .ce    (ctx_ce[2]),
    .we    (ctx_we[2]),
    .addr  (ctx_addr[2]),
    .wdata (ctx_wdata[2][127:0]),
    .rdata (ctx_rdata[2][127:0])
  );

  pdu_sram_256x64 u_ctx_run2 (
    .clk   (slice_clk[2]),
    .ce    (ctx_ce[2]),
    .we    (ctx_we[2]),
    .addr  (ctx_addr[2]),
    .wdata (ctx_wdata[2][191:128]),
    .rdata (ctx_rdata[2][191:128])
  );

  pdu_sram_64x256 u_pool_lo2 (
    .clk   (slice_clk[2]),
    .ce    (pool_ce[2]),
    .we    (pool_we[2]),
    .addr  (pool_addr[2]),
    .wdata (pool_wdata[2][255:0]),
    .rdata (pool_rdata[2][255:0])
  );

  pdu_sram_64x256 u_pool_hi2 (
    .clk   (slice_clk[2]),
    .ce    (pool_ce[2]),
    .we    (pool_we[2]),
    .addr  (pool_addr[2]),
    .wdata (pool_wdata[2][511:256]),
    .rdata (pool_rdata[2][511:256])
  );

  // SLICE 3
  pdu_slice u_slice3 (
    .core_clk        (slice_clk[3]),
    .rx_clk          (rx_root[3]),
    .core_rst_n      (pair_reset_n[1]),
    .rx_rst_n        (rx_rst_n3),
    .gate_rx_rst_n   (slice_rx_reset_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[55:42]),
    .scan_out        (scan_out[55:42]),
    .rx_valid        (rx3_valid),
    .rx_ready        (rx3_ready),
    .rx_data         (rx3_data),
    .rx_first        (rx3_first),
    .rx_last         (rx3_last),
    .rx_bytes        (rx3_bytes),
    .rx_conn         (rx3_conn),
    .rx_seq          (rx3_seq),
    .rx_refuse_valid (rx3_refuse_valid),
    .rx_refuse_conn  (rx3_refuse_conn),
    .rx_refuse_seq   (rx3_refuse_seq),
    .rx_refuse_len   (rx3_refuse_len),
    .pl_valid        (slice_pl_valid[3]),
    .pl_ready        (slice_pl_ready[3]),
    .pl_addr         (slice_pl_addr[3]),
    .pl_data         (slice_pl_data[3]),
    .pl_be           (slice_pl_be[3]),
    .ctx_ce          (ctx_ce[3]),
    .ctx_we          (ctx_we[3]),
    .ctx_addr        (ctx_addr[3]),
    .ctx_wdata       (ctx_wdata[3]),
    .ctx_rdata       (ctx_rdata[3]),
    .pool_ce         (pool_ce[3]),
    .pool_we         (pool_we[3]),
    .pool_addr       (pool_addr[3]),
    .pool_wdata      (pool_wdata[3]),
    .pool_rdata      (pool_rdata[3]),
    .tag_req         (tag_req[3]),
    .tag_req_tag     (tag_req_tag[43:33]),
    .tag_req_conn    (tag_req_conn[31:24]),
    .tag_resp        (tag_resp[3]),
    .tag_resp_hit    (tag_resp_hit[3]),
    .tag_resp_addr   (tag_resp_addr[255:192]),
    .tag_resp_len    (tag_resp_len[127:96]),
    .tag_fence_req   (pair_fence_req[1]),
    .tag_fence_tag   (pair_fence_tag[1]),
    .tag_fence_ack   (tag_fence_ack[3]),
    .ev_valid        (slice_ev_valid[3]),
    .ev_ready        (slice_ev_ready[3]),
    .ev_data         (slice_ev_data[127:96]),
    .ev_last         (slice_ev_last[3]),
    .host_req        (host_req[3]),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack[3]),
    .host_rdata      (host_rdata[127:96]),
    .gate_wake       (gate_wake[3]),
    .gate_wptr       (gate_wptr[15:12]),
    .gate_wptr_sync  (gate_wptr_sync[15:12]),
    .gate_busy       (gate_busy[3]),
    .gate_swept      (gate_swept[3]),
    .gate_open       (gate_open)
  );

  pdu_sram_256x128 u_ctx_main3 (
    .clk   (slice_clk[3]),
    .ce    (ctx_ce[3]),
    .we    (ctx_we[3]),
    .addr  (ctx_addr[3]),
    .wdata (ctx_wdata[3][127:0]),
    .rdata (ctx_rdata[3][127:0])
  );

  pdu_sram_256x64 u_ctx_run3 (
    .clk   (slice_clk[3]),
    .ce    (ctx_ce[3]),
    .we    (ctx_we[3]),
    .addr  (ctx_addr[3]),
    .wdata (ctx_wdata[3][191:128]),
    .rdata (ctx_rdata[3][191:128])
  );

  pdu_sram_64x256 u_pool_lo3 (
    .clk   (slice_clk[3]),
    .ce    (pool_ce[3]),
    .we    (pool_we[3]),
    .addr  (pool_addr[3]),
    .wdata (pool_wdata[3][255:0]),
    .rdata (pool_rdata[3][255:0])
  );

  pdu_sram_64x256 u_pool_hi3 (
    .clk   (slice_clk[3]),
    .ce    (pool_ce[3]),
    .we    (pool_we[3]),
    .addr  (pool_addr[3]),
    .wdata (pool_wdata[3][511:256]),
    .rdata (pool_rdata[3][511:256])
  );

  // PLACEMENT RELAYS OF THE SOUTH ROW
  // Slices 0 to 3 reach their pl ports across the north row, so each channel passes a register stage in the
  // spine on the slice's own clock.
  pdu_pl_relay u_pl_relay0 (
    .core_clk    (slice_clk[0]),
    .core_rst_n  (pair_reset_n[0]),
    .slice_valid (slice_pl_valid[0]),
    .slice_ready (slice_pl_ready[0]),
    .slice_addr  (slice_pl_addr[0]),
    .slice_data  (slice_pl_data[0]),
    .slice_be    (slice_pl_be[0]),
    .pl_valid    (pl0_valid),
    .pl_ready    (pl0_ready),
    .pl_addr     (pl0_addr),
    .pl_data     (pl0_data),
    .pl_be       (pl0_be),
    .held        (relay_held[1:0]),
    .left        (relay_left[0])
  );

  pdu_pl_relay u_pl_relay1 (
    .core_clk    (slice_clk[1]),
    .core_rst_n  (pair_reset_n[0]),
    .slice_valid (slice_pl_valid[1]),
    .slice_ready (slice_pl_ready[1]),
    .slice_addr  (slice_pl_addr[1]),
    .slice_data  (slice_pl_data[1]),
    .slice_be    (slice_pl_be[1]),
    .pl_valid    (pl1_valid),
    .pl_ready    (pl1_ready),
    .pl_addr     (pl1_addr),
    .pl_data     (pl1_data),
    .pl_be       (pl1_be),
    .held        (relay_held[3:2]),
    .left        (relay_left[1])
  );

  pdu_pl_relay u_pl_relay2 (
    .core_clk    (slice_clk[2]),
    .core_rst_n  (pair_reset_n[1]),
    .slice_valid (slice_pl_valid[2]),
    .slice_ready (slice_pl_ready[2]),
    .slice_addr  (slice_pl_addr[2]),
    .slice_data  (slice_pl_data[2]),
    .slice_be    (slice_pl_be[2]),
    .pl_valid    (pl2_valid),
    .pl_ready    (pl2_ready),
    .pl_addr     (pl2_addr),
    .pl_data     (pl2_data),
    .pl_be       (pl2_be),
    .held        (relay_held[5:4]),
    .left        (relay_left[2])
  );

  pdu_pl_relay u_pl_relay3 (
    .core_clk    (slice_clk[3]),
    .core_rst_n  (pair_reset_n[1]),
    .slice_valid (slice_pl_valid[3]),
    .slice_ready (slice_pl_ready[3]),
    .slice_addr  (slice_pl_addr[3]),
    .slice_data  (slice_pl_data[3]),
    .slice_be    (slice_pl_be[3]),
    .pl_valid    (pl3_valid),
    .pl_ready    (pl3_ready),
    .pl_addr     (pl3_addr),
    .pl_data     (pl3_data),
    .pl_be       (pl3_be),
    .held        (relay_held[7:6]),
    .left        (relay_left[3])
  );

  // SLICE 4
  pdu_slice u_slice4 (
    .core_clk        (slice_clk[4]),
    .rx_clk          (rx_root[4]),
    .core_rst_n      (pair_reset_n[2]),
    .rx_rst_n        (rx_rst_n4),
    .gate_rx_rst_n   (slice_rx_reset_n[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[69:56]),
    .scan_out        (scan_out[69:56]),
    .rx_valid        (rx4_valid),
    .rx_ready        (rx4_ready),
    .rx_data         (rx4_data),
    .rx_first        (rx4_first),
    .rx_last         (rx4_last),
    .rx_bytes        (rx4_bytes),
    .rx_conn         (rx4_conn),
    .rx_seq          (rx4_seq),
    .rx_refuse_valid (rx4_refuse_valid),
    .rx_refuse_conn  (rx4_refuse_conn),
    .rx_refuse_seq   (rx4_refuse_seq),
    .rx_refuse_len   (rx4_refuse_len),
    .pl_valid        (pl4_valid),
    .pl_ready        (pl4_ready),
    .pl_addr         (pl4_addr),
    .pl_data         (pl4_data),
    .pl_be           (pl4_be),
    .ctx_ce          (ctx_ce[4]),
    .ctx_we          (ctx_we[4]),
    .ctx_addr        (ctx_addr[4]),
    .ctx_wdata       (ctx_wdata[4]),
    .ctx_rdata       (ctx_rdata[4]),
    .pool_ce         (pool_ce[4]),
    .pool_we         (pool_we[4]),
    .pool_addr       (pool_addr[4]),
    .pool_wdata      (pool_wdata[4]),
    .pool_rdata      (pool_rdata[4]),
    .tag_req         (tag_req[4]),
    .tag_req_tag     (tag_req_tag[54:44]),
    .tag_req_conn    (tag_req_conn[39:32]),
    .tag_resp        (tag_resp[4]),
    .tag_resp_hit    (tag_resp_hit[4]),
    .tag_resp_addr   (tag_resp_addr[319:256]),
    .tag_resp_len    (tag_resp_len[159:128]),
    .tag_fence_req   (pair_fence_req[2]),
    .tag_fence_tag   (pair_fence_tag[2]),
    .tag_fence_ack   (tag_fence_ack[4]),
    .ev_valid        (slice_ev_valid[4]),
    .ev_ready        (slice_ev_ready[4]),
    .ev_data         (slice_ev_data[159:128]),
    .ev_last         (slice_ev_last[4]),
    .host_req        (host_req[4]),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack[4]),
    .host_rdata      (host_rdata[159:128]),
    .gate_wake       (gate_wake[4]),
    .gate_wptr       (gate_wptr[19:16]),
    .gate_wptr_sync  (gate_wptr_sync[19:16]),
    .gate_busy       (gate_busy[4]),
    .gate_swept      (gate_swept[4]),
    .gate_open       (gate_open)
  );

  pdu_sram_256x128 u_ctx_main4 (
    .clk   (slice_clk[4]),
    .ce    (ctx_ce[4]),
    .we    (ctx_we[4]),
    .addr  (ctx_addr[4]),
    .wdata (ctx_wdata[4][127:0]),
    .rdata (ctx_rdata[4][127:0])
  );

  pdu_sram_256x64 u_ctx_run4 (
    .clk   (slice_clk[4]),
    .ce    (ctx_ce[4]),
    .we    (ctx_we[4]),
    .addr  (ctx_addr[4]),
    .wdata (ctx_wdata[4][191:128]),
    .rdata (ctx_rdata[4][191:128])
  );

  pdu_sram_64x256 u_pool_lo4 (
    .clk   (slice_clk[4]),
    .ce    (pool_ce[4]),
    .we    (pool_we[4]),
    .addr  (pool_addr[4]),
    .wdata (pool_wdata[4][255:0]),
    .rdata (pool_rdata[4][255:0])
  );

  pdu_sram_64x256 u_pool_hi4 (
    .clk   (slice_clk[4]),
    .ce    (pool_ce[4]),
    .we    (pool_we[4]),
    .addr  (pool_addr[4]),
    .wdata (pool_wdata[4][511:256]),
    .rdata (pool_rdata[4][511:256])
  );

  // SLICE 5
  pdu_slice u_slice5 (
    .core_clk        (slice_clk[5]),
    .rx_clk          (rx_root[5]),
    .core_rst_n      (pair_reset_n[2]),
    .rx_rst_n        (rx_rst_n5),
    .gate_rx_rst_n   (slice_rx_reset_n[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[83:70]),
    .scan_out        (scan_out[83:70]),
    .rx_valid        (rx5_valid),
    .rx_ready        (rx5_ready),
    .rx_data         (rx5_data),
    .rx_first        (rx5_first),
    .rx_last         (rx5_last),
    .rx_bytes        (rx5_bytes),
    .rx_conn         (rx5_conn),
    .rx_seq          (rx5_seq),
    .rx_refuse_valid (rx5_refuse_valid),
    .rx_refuse_conn  (rx5_refuse_conn),
    .rx_refuse_seq   (rx5_refuse_seq),
    .rx_refuse_len   (rx5_refuse_len),
    .pl_valid        (pl5_valid),
    .pl_ready        (pl5_ready),
    .pl_addr         (pl5_addr),
    .pl_data         (pl5_data),
    .pl_be           (pl5_be),
    .ctx_ce          (ctx_ce[5]),
    .ctx_we          (ctx_we[5]),
    .ctx_addr        (ctx_addr[5]),
    .ctx_wdata       (ctx_wdata[5]),
    .ctx_rdata       (ctx_rdata[5]),
    .pool_ce         (pool_ce[5]),
    .pool_we         (pool_we[5]),
    .pool_addr       (pool_addr[5]),
    .pool_wdata      (pool_wdata[5]),
    .pool_rdata      (pool_rdata[5]),
    .tag_req         (tag_req[5]),
    .tag_req_tag     (tag_req_tag[65:55]),
    .tag_req_conn    (tag_req_conn[47:40]),
    .tag_resp        (tag_resp[5]),
    .tag_resp_hit    (tag_resp_hit[5]),
    .tag_resp_addr   (tag_resp_addr[383:320]),
    .tag_resp_len    (tag_resp_len[191:160]),
    .tag_fence_req   (pair_fence_req[2]),
    .tag_fence_tag   (pair_fence_tag[2]),
    .tag_fence_ack   (tag_fence_ack[5]),
    .ev_valid        (slice_ev_valid[5]),
    .ev_ready        (slice_ev_ready[5]),
    .ev_data         (slice_ev_data[191:160]),
    .ev_last         (slice_ev_last[5]),
    .host_req        (host_req[5]),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack[5]),
    .host_rdata      (host_rdata[191:160]),
    .gate_wake       (gate_wake[5]),
    .gate_wptr       (gate_wptr[23:20]),
    .gate_wptr_sync  (gate_wptr_sync[23:20]),
    .gate_busy       (gate_busy[5]),
    .gate_swept      (gate_swept[5]),
    .gate_open       (gate_open)
  );

  pdu_sram_256x128 u_ctx_main5 (
    .clk   (slice_clk[5]),
    .ce    (ctx_ce[5]),
    .we    (ctx_we[5]),
    .addr  (ctx_addr[5]),
    .wdata (ctx_wdata[5][127:0]),
    .rdata (ctx_rdata[5][127:0])
  );

  pdu_sram_256x64 u_ctx_run5 (
    .clk   (slice_clk[5]),
    .ce    (ctx_ce[5]),
    .we    (ctx_we[5]),
    .addr  (ctx_addr[5]),
    .wdata (ctx_wdata[5][191:128]),
    .rdata (ctx_rdata[5][191:128])
  );

  pdu_sram_64x256 u_pool_lo5 (
    .clk   (slice_clk[5]),
    .ce    (pool_ce[5]),
    .we    (pool_we[5]),
    .addr  (pool_addr[5]),
    .wdata (pool_wdata[5][255:0]),
    .rdata (pool_rdata[5][255:0])
  );

  pdu_sram_64x256 u_pool_hi5 (
    .clk   (slice_clk[5]),
    .ce    (pool_ce[5]),
    .we    (pool_we[5]),
    .addr  (pool_addr[5]),
    .wdata (pool_wdata[5][511:256]),
    .rdata (pool_rdata[5][511:256])
  );

  // SLICE 6
  pdu_slice u_slice6 (
    .core_clk        (slice_clk[6]),
    .rx_clk          (rx_root[6]),
    .core_rst_n      (pair_reset_n[3]),
    .rx_rst_n        (rx_rst_n6),
    .gate_rx_rst_n   (slice_rx_reset_n[6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[97:84]),
    .scan_out        (scan_out[97:84]),
    .rx_valid        (rx6_valid),
    .rx_ready        (rx6_ready),
    .rx_data         (rx6_data),
    .rx_first        (rx6_first),
    .rx_last         (rx6_last),
    .rx_bytes        (rx6_bytes),
    .rx_conn         (rx6_conn),
    .rx_seq          (rx6_seq),
    .rx_refuse_valid (rx6_refuse_valid),
    .rx_refuse_conn  (rx6_refuse_conn),
    .rx_refuse_seq   (rx6_refuse_seq),
    .rx_refuse_len   (rx6_refuse_len),
    .pl_valid        (pl6_valid),
    .pl_ready        (pl6_ready),
    .pl_addr         (pl6_addr),
    .pl_data         (pl6_data),
    .pl_be           (pl6_be),
    .ctx_ce          (ctx_ce[6]),
    .ctx_we          (ctx_we[6]),
    .ctx_addr        (ctx_addr[6]),
    .ctx_wdata       (ctx_wdata[6]),
    .ctx_rdata       (ctx_rdata[6]),
    .pool_ce         (pool_ce[6]),
    .pool_we         (pool_we[6]),
    .pool_addr       (pool_addr[6]),
    .pool_wdata      (pool_wdata[6]),
    .pool_rdata      (pool_rdata[6]),
    .tag_req         (tag_req[6]),
    .tag_req_tag     (tag_req_tag[76:66]),
    .tag_req_conn    (tag_req_conn[55:48]),
    .tag_resp        (tag_resp[6]),
    .tag_resp_hit    (tag_resp_hit[6]),
    .tag_resp_addr   (tag_resp_addr[447:384]),
    .tag_resp_len    (tag_resp_len[223:192]),
    .tag_fence_req   (pair_fence_req[3]),
    .tag_fence_tag   (pair_fence_tag[3]),
    .tag_fence_ack   (tag_fence_ack[6]),
    .ev_valid        (slice_ev_valid[6]),
    .ev_ready        (slice_ev_ready[6]),
    .ev_data         (slice_ev_data[223:192]),
    .ev_last         (slice_ev_last[6]),
    .host_req        (host_req[6]),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack[6]),
    .host_rdata      (host_rdata[223:192]),
    .gate_wake       (gate_wake[6]),
    .gate_wptr       (gate_wptr[27:24]),
    .gate_wptr_sync  (gate_wptr_sync[27:24]),
    .gate_busy       (gate_busy[6]),
    .gate_swept      (gate_swept[6]),
    .gate_open       (gate_open)
  );

  pdu_sram_256x128 u_ctx_main6 (
    .clk   (slice_clk[6]),
    .ce    (ctx_ce[6]),
    .we    (ctx_we[6]),
    .addr  (ctx_addr[6]),
    .wdata (ctx_wdata[6][127:0]),
    .rdata (ctx_rdata[6][127:0])
  );

  pdu_sram_256x64 u_ctx_run6 (
    .clk   (slice_clk[6]),
    .ce    (ctx_ce[6]),
    .we    (ctx_we[6]),
    .addr  (ctx_addr[6]),
    .wdata (ctx_wdata[6][191:128]),
    .rdata (ctx_rdata[6][191:128])
  );

  pdu_sram_64x256 u_pool_lo6 (
    .clk   (slice_clk[6]),
    .ce    (pool_ce[6]),
    .we    (pool_we[6]),
    .addr  (pool_addr[6]),
    .wdata (pool_wdata[6][255:0]),
    .rdata (pool_rdata[6][255:0])
  );

  pdu_sram_64x256 u_pool_hi6 (
    .clk   (slice_clk[6]),
    .ce    (pool_ce[6]),
    .we    (pool_we[6]),
    .addr  (pool_addr[6]),
    .wdata (pool_wdata[6][511:256]),
    .rdata (pool_rdata[6][511:256])
  );

  // SLICE 7
  pdu_slice u_slice7 (
    .core_clk        (slice_clk[7]),
    .rx_clk          (rx_root[7]),
    .core_rst_n      (pair_reset_n[3]),
    .rx_rst_n        (rx_rst_n7),
    .gate_rx_rst_n   (slice_rx_reset_n[7]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[111:98]),
    .scan_out        (scan_out[111:98]),
    .rx_valid        (rx7_valid),
    .rx_ready        (rx7_ready),
    .rx_data         (rx7_data),
    .rx_first        (rx7_first),
    .rx_last         (rx7_last),
    .rx_bytes        (rx7_bytes),
    .rx_conn         (rx7_conn),
    .rx_seq          (rx7_seq),
    .rx_refuse_valid (rx7_refuse_valid),
    .rx_refuse_conn  (rx7_refuse_conn),
    .rx_refuse_seq   (rx7_refuse_seq),
    .rx_refuse_len   (rx7_refuse_len),
    .pl_valid        (pl7_valid),
    .pl_ready        (pl7_ready),
    .pl_addr         (pl7_addr),
    .pl_data         (pl7_data),
    .pl_be           (pl7_be),
    .ctx_ce          (ctx_ce[7]),
    .ctx_we          (ctx_we[7]),
    .ctx_addr        (ctx_addr[7]),
    .ctx_wdata       (ctx_wdata[7]),
    .ctx_rdata       (ctx_rdata[7]),
    .pool_ce         (pool_ce[7]),
    .pool_we         (pool_we[7]),
    .pool_addr       (pool_addr[7]),
    .pool_wdata      (pool_wdata[7]),
    .pool_rdata      (pool_rdata[7]),
    .tag_req         (tag_req[7]),
    .tag_req_tag     (tag_req_tag[87:77]),
    .tag_req_conn    (tag_req_conn[63:56]),
    .tag_resp        (tag_resp[7]),
    .tag_resp_hit    (tag_resp_hit[7]),
    .tag_resp_addr   (tag_resp_addr[511:448]),
    .tag_resp_len    (tag_resp_len[255:224]),
    .tag_fence_req   (pair_fence_req[3]),
    .tag_fence_tag   (pair_fence_tag[3]),
    .tag_fence_ack   (tag_fence_ack[7]),
    .ev_valid        (slice_ev_valid[7]),
    .ev_ready        (slice_ev_ready[7]),
    .ev_data         (slice_ev_data[255:224]),
    .ev_last         (slice_ev_last[7]),
    .host_req        (host_req[7]),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack[7]),
    .host_rdata      (host_rdata[255:224]),
    .gate_wake       (gate_wake[7]),
    .gate_wptr       (gate_wptr[31:28]),
    .gate_wptr_sync  (gate_wptr_sync[31:28]),
    .gate_busy       (gate_busy[7]),
    .gate_swept      (gate_swept[7]),
    .gate_open       (gate_open)
  );

  pdu_sram_256x128 u_ctx_main7 (
    .clk   (slice_clk[7]),
    .ce    (ctx_ce[7]),
    .we    (ctx_we[7]),
    .addr  (ctx_addr[7]),
    .wdata (ctx_wdata[7][127:0]),
    .rdata (ctx_rdata[7][127:0])
  );

  pdu_sram_256x64 u_ctx_run7 (
    .clk   (slice_clk[7]),
    .ce    (ctx_ce[7]),
    .we    (ctx_we[7]),
    .addr  (ctx_addr[7]),
    .wdata (ctx_wdata[7][191:128]),
    .rdata (ctx_rdata[7][191:128])
  );

  pdu_sram_64x256 u_pool_lo7 (
    .clk   (slice_clk[7]),
    .ce    (pool_ce[7]),
    .we    (pool_we[7]),
    .addr  (pool_addr[7]),
    .wdata (pool_wdata[7][255:0]),
    .rdata (pool_rdata[7][255:0])
  );

  pdu_sram_64x256 u_pool_hi7 (
    .clk   (slice_clk[7]),
    .ce    (pool_ce[7]),
    .we    (pool_we[7]),
    .addr  (pool_addr[7]),
    .wdata (pool_wdata[7][511:256]),
    .rdata (pool_rdata[7][511:256])
  );

  // TAG UNIT AND TABLE
  pdu_tag_unit u_tag (
    .core_clk          (tag_clk),
    .core_rst_n        (core_reset_n),
    .tag_req           (tag_req),
    .tag_req_tag       (tag_req_tag),
    .tag_req_conn      (tag_req_conn),
    .tag_resp          (tag_resp),
    .tag_resp_hit      (tag_resp_hit),
    .tag_fence_req     (tag_fence_req),
    .tag_fence_tag     (tag_fence_tag),
    .tag_fence_ack     (tag_fence_ack),
    .tag_fence_pending (tag_fence_pending),
    .relay_held        (relay_held),
    .relay_left        (relay_left),
    .tag_swept         (tag_swept),
    .tag_cmd_req       (tag_cmd_req),
    .tag_cmd_write     (tag_cmd_write),
    .tag_cmd_index     (tag_cmd_index),
    .tag_cmd_entry     (tag_cmd_entry),
    .tag_cmd_ack       (tag_cmd_ack),
    .tag_cmd_rdata     (tag_cmd_rdata),
    .table_ce          (table_ce),
    .table_we          (table_we),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_rdata       (table_rdata)
  );

  pdu_tag_table u_tag_table (
    .clk   (tag_clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // TAG ANSWER COPIES
  // Every slice takes the same address and length. They are registered once for the west lanes (slices 0, 1,
  // 4 and 5) and once for the east lanes, so each copy can stand in the spine towards its pair channel.
  pdu_tag_answer u_answer_west (
    .core_clk      (tag_clk),
    .table_rdata   (table_rdata[95:0]),
    .tag_resp_addr (west_addr),
    .tag_resp_len  (west_len)
  );

  pdu_tag_answer u_answer_east (
    .core_clk      (tag_clk),
    .table_rdata   (table_rdata[95:0]),
    .tag_resp_addr (east_addr),
    .tag_resp_len  (east_len)
  );

  assign tag_resp_addr = {east_addr, east_addr, west_addr, west_addr, east_addr, east_addr, west_addr, west_addr};
  assign tag_resp_len = {east_len, east_len, west_len, west_len, east_len, east_len, west_len, west_len};

  // EVENT QUEUE
  pdu_event_queue u_events (
    .core_clk       (events_clk),
    .core_rst_n     (core_reset_n),
    .slice_ev_valid (slice_ev_valid),
    .slice_ev_ready (slice_ev_ready),
    .slice_ev_data  (slice_ev_data),
    .slice_ev_last  (slice_ev_last),
    .relay_held     (relay_held),
    .relay_left     (relay_left),
    .port_valid     (queue_valid),
    .port_ready     (queue_ready),
    .port_data      (queue_data),
    .busy           (events_busy)
  );

  // The ev port's registers stand at the east edge, apart from the queue in the spine.
  pdu_ev_port u_ev_port (
    .core_clk    (events_clk),
    .core_rst_n  (core_reset_n),
    .queue_valid (queue_valid),
    .queue_ready (queue_ready),
    .queue_data  (queue_data),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_data     (ev_data)
  );

  // REGISTER FILE
  pdu_register_file u_regs (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_reset_n),
    .core_rst_n       (core_reset_n),
    .gate_open        (gate_open),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .tag_cmd_req      (tag_cmd_req),
    .tag_cmd_write    (tag_cmd_write),
    .tag_cmd_index    (tag_cmd_index),
    .tag_cmd_entry    (tag_cmd_entry),
    .tag_cmd_ack      (tag_cmd_ack),
    .tag_cmd_rdata    (tag_cmd_rdata),
    .tag_fence_pending (tag_fence_pending),
    .host_req         (host_req),
    .host_we          (host_we),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_ack         (host_ack),
    .host_rdata       (host_rdata),
    .host_pending     (host_pending),
    .tag_work_pending (tag_work_pending)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after placement, so their outputs are tied low here.
  assign scan_out[117:112] = 6'd0;

endmodule
