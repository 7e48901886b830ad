module pdu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pdu_model_pkg::*;
  import pdu_tb_pkg::*;

  // FIGURES FROM THE SPECIFICATION
  localparam int SLICES            = 8;
  localparam int RX_PERIOD_PS      = 2560;
  localparam int PIECE_BYTES       = 16;     // slice datapath width (DATA_BYTES)
  localparam int CORE_RESET_MIN    = 20;     // core cycles
  localparam int CFG_RESET_MIN     = 16;     // core cycles
  localparam int RX_RESET_MIN      = 4;      // rx cycles
  localparam int OPEN_AFTER_RESET  = 2100;   // core cycles from core reset release to gate_open
  localparam int RX_READY_AFTER    = 8;      // rx cycles from rx reset release to rx_ready
  localparam int OUTPUTS_LOW_AFTER = 5;      // core cycles from core reset sampled low to pl_valid and ev_valid low
  localparam int CORE_RESET_RX_PS  = 13350;  // core_rst_n falling to rx_ready low, 8 core and 3 rx periods
  localparam int PLACEMENT_BOUND   = 17;     // header's last beat to first placement under contention, slices 4 to 7
  localparam int PLACEMENT_IDLE    = 15;     // the same without contention, header and digest in the first beat
  localparam int HOST_TAG_WAIT     = 65;
  localparam int EVENT_CYCLES      = 4;      // core cycles a slice needs for one event on its port

  // REGISTER MAP
  localparam bit [31:0] REG_ID          = 32'h0000;
  localparam bit [31:0] REG_STATUS      = 32'h0004;
  localparam bit [31:0] REG_TAG_INDEX   = 32'h0010;
  localparam bit [31:0] REG_TAG_ADDR_LO = 32'h0014;
  localparam bit [31:0] REG_TAG_ADDR_HI = 32'h0018;
  localparam bit [31:0] REG_TAG_LEN     = 32'h001C;
  localparam bit [31:0] REG_TAG_OWNER   = 32'h0020;
  localparam bit [31:0] REG_TAG_CMD     = 32'h0024;
  localparam bit [7:0]  WIN_CTX_CONN    = 8'h00;
  localparam bit [7:0]  WIN_CTX_CMD     = 8'h04;
  localparam bit [7:0]  WIN_CTX_SEQ     = 8'h08;
  localparam bit [7:0]  WIN_CTX_FLAGS   = 8'h0C;
  localparam bit [7:0]  WIN_CTX_READ0   = 8'h10;
  localparam bit [7:0]  WIN_RING_LO     = 8'h40;
  localparam bit [7:0]  WIN_RING_HI     = 8'h44;
  localparam bit [7:0]  WIN_RING_LOG2   = 8'h48;
  localparam bit [7:0]  WIN_RING_PROD   = 8'h4C;
  localparam bit [7:0]  WIN_RING_CONS   = 8'h50;
  localparam bit [7:0]  WIN_COUNTERS    = 8'h80;
  localparam bit [1:0]  RESP_OKAY       = 2'b00;
  localparam bit [1:0]  RESP_SLVERR     = 2'b10;

  function automatic bit [31:0] window(int slice, bit [7:0] offset);
    return 32'h1000 + 32'h100 * slice + offset;
  endfunction

  // PORTS OF THE DESIGN
  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         rx_clk        [SLICES];
  logic         rx_rst_n      [SLICES];
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [117:0] scan_in;
  logic [117:0] scan_out;

  logic         rx_valid      [SLICES];
  logic         rx_ready      [SLICES];
  logic [255:0] rx_data       [SLICES];
  logic         rx_first      [SLICES];
  logic         rx_last       [SLICES];
  logic [5:0]   rx_bytes      [SLICES];
  logic [7:0]   rx_conn       [SLICES];
  logic [31:0]  rx_seq        [SLICES];
  logic         rx_refuse_valid [SLICES];
  logic [7:0]   rx_refuse_conn  [SLICES];
  logic [31:0]  rx_refuse_seq   [SLICES];
  logic [15:0]  rx_refuse_len   [SLICES];

  logic         pl_valid      [SLICES];
  logic         pl_ready      [SLICES];
  logic [63:0]  pl_addr       [SLICES];
  logic [255:0] pl_data       [SLICES];
  logic [31:0]  pl_be         [SLICES];

  logic         ev_valid;
  logic         ev_ready;
  logic [127:0] ev_data;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         cfg_phase;

  // DESIGN UNDER TEST
  pdu dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .rx_clk0         (rx_clk[0]),
    .rx_rst_n0       (rx_rst_n[0]),
    .rx_clk1         (rx_clk[1]),
    .rx_rst_n1       (rx_rst_n[1]),
    .rx_clk2         (rx_clk[2]),
    .rx_rst_n2       (rx_rst_n[2]),
    .rx_clk3         (rx_clk[3]),
    .rx_rst_n3       (rx_rst_n[3]),
    .rx_clk4         (rx_clk[4]),
    .rx_rst_n4       (rx_rst_n[4]),
    .rx_clk5         (rx_clk[5]),
    .rx_rst_n5       (rx_rst_n[5]),
    .rx_clk6         (rx_clk[6]),
    .rx_rst_n6       (rx_rst_n[6]),
    .rx_clk7         (rx_clk[7]),
    .rx_rst_n7       (rx_rst_n[7]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rx0_valid       (rx_valid[0]),
    .rx0_ready       (rx_ready[0]),
    .rx0_data        (rx_data[0]),
    .rx0_first       (rx_first[0]),
    .rx0_last        (rx_last[0]),
    .rx0_bytes       (rx_bytes[0]),
    .rx0_conn        (rx_conn[0]),
    .rx0_seq         (rx_seq[0]),
    .rx0_refuse_valid(rx_refuse_valid[0]),
    .rx0_refuse_conn (rx_refuse_conn[0]),
    .rx0_refuse_seq  (rx_refuse_seq[0]),
    .rx0_refuse_len  (rx_refuse_len[0]),
    .pl0_valid       (pl_valid[0]),
    .pl0_ready       (pl_ready[0]),
    .pl0_addr        (pl_addr[0]),
    .pl0_data        (pl_data[0]),
    .pl0_be          (pl_be[0]),
    .rx1_valid       (rx_valid[1]),
    .rx1_ready       (rx_ready[1]),
    .rx1_data        (rx_data[1]),
    .rx1_first       (rx_first[1]),
    .rx1_last        (rx_last[1]),
    .rx1_bytes       (rx_bytes[1]),
    .rx1_conn        (rx_conn[1]),
    .rx1_seq         (rx_seq[1]),
    .rx1_refuse_valid(rx_refuse_valid[1]),
    .rx1_refuse_conn (rx_refuse_conn[1]),
    .rx1_refuse_seq  (rx_refuse_seq[1]),
    .rx1_refuse_len  (rx_refuse_len[1]),
    .pl1_valid       (pl_valid[1]),
    .pl1_ready       (pl_ready[1]),
    .pl1_addr        (pl_addr[1]),
    .pl1_data        (pl_data[1]),
    .pl1_be          (pl_be[1]),
    .rx2_valid       (rx_valid[2]),
    .rx2_ready       (rx_ready[2]),
    .rx2_data        (rx_data[2]),
    .rx2_first       (rx_first[2]),
    .rx2_last        (rx_last[2]),
    .rx2_bytes       (rx_bytes[2]),
    .rx2_conn        (rx_conn[2]),
    .rx2_seq         (rx_seq[2]),
    .rx2_refuse_valid(rx_refuse_valid[2]),
    .rx2_refuse_conn (rx_refuse_conn[2]),
    .rx2_refuse_seq  (rx_refuse_seq[2]),
    .rx2_refuse_len  (rx_refuse_len[2]),
    .pl2_valid       (pl_valid[2]),
    .pl2_ready       (pl_ready[2]),
    .pl2_addr        (pl_addr[2]),
    .pl2_data        (pl_data[2]),
    .pl2_be          (pl_be[2]),
    .rx3_valid       (rx_valid[3]),
    .rx3_ready       (rx_ready[3]),
    .rx3_data        (rx_data[3]),
    .rx3_first       (rx_first[3]),
    .rx3_last        (rx_last[3]),
    .rx3_bytes       (rx_bytes[3]),
    .rx3_conn        (rx_conn[3]),
    .rx3_seq         (rx_seq[3]),
    .rx3_refuse_valid(rx_refuse_valid[3]),
    .rx3_refuse_conn (rx_refuse_conn[3]),
    .rx3_refuse_seq  (rx_refuse_seq[3]),
    .rx3_refuse_len  (rx_refuse_len[3]),
    .pl3_valid       (pl_valid[3]),
    .pl3_ready       (pl_ready[3]),
    .pl3_addr        (pl_addr[3]),
    .pl3_data        (pl_data[3]),
    .pl3_be          (pl_be[3]),
    .rx4_valid       (rx_valid[4]),
    .rx4_ready       (rx_ready[4]),
    .rx4_data        (rx_data[4]),
    .rx4_first       (rx_first[4]),
    .rx4_last        (rx_last[4]),
    .rx4_bytes       (rx_bytes[4]),
    .rx4_conn        (rx_conn[4]),
    .rx4_seq         (rx_seq[4]),
    .rx4_refuse_valid(rx_refuse_valid[4]),
    .rx4_refuse_conn (rx_refuse_conn[4]),
    .rx4_refuse_seq  (rx_refuse_seq[4]),
    .rx4_refuse_len  (rx_refuse_len[4]),
    .pl4_valid       (pl_valid[4]),
    .pl4_ready       (pl_ready[4]),
    .pl4_addr        (pl_addr[4]),
    .pl4_data        (pl_data[4]),
    .pl4_be          (pl_be[4]),
    .rx5_valid       (rx_valid[5]),
    .rx5_ready       (rx_ready[5]),
    .rx5_data        (rx_data[5]),
    .rx5_first       (rx_first[5]),
    .rx5_last        (rx_last[5]),
    .rx5_bytes       (rx_bytes[5]),
    .rx5_conn        (rx_conn[5]),
    .rx5_seq         (rx_seq[5]),
    .rx5_refuse_valid(rx_refuse_valid[5]),
    .rx5_refuse_conn (rx_refuse_conn[5]),
    .rx5_refuse_seq  (rx_refuse_seq[5]),
    .rx5_refuse_len  (rx_refuse_len[5]),
    .pl5_valid       (pl_valid[5]),
    .pl5_ready       (pl_ready[5]),
    .pl5_addr        (pl_addr[5]),
    .pl5_data        (pl_data[5]),
    .pl5_be          (pl_be[5]),
    .rx6_valid       (rx_valid[6]),
    .rx6_ready       (rx_ready[6]),
    .rx6_data        (rx_data[6]),
    .rx6_first       (rx_first[6]),
    .rx6_last        (rx_last[6]),
    .rx6_bytes       (rx_bytes[6]),
    .rx6_conn        (rx_conn[6]),
    .rx6_seq         (rx_seq[6]),
    .rx6_refuse_valid(rx_refuse_valid[6]),
    .rx6_refuse_conn (rx_refuse_conn[6]),
    .rx6_refuse_seq  (rx_refuse_seq[6]),
    .rx6_refuse_len  (rx_refuse_len[6]),
    .pl6_valid       (pl_valid[6]),
    .pl6_ready       (pl_ready[6]),
    .pl6_addr        (pl_addr[6]),
    .pl6_data        (pl_data[6]),
    .pl6_be          (pl_be[6]),
    .rx7_valid       (rx_valid[7]),
    .rx7_ready       (rx_ready[7]),
    .rx7_data        (rx_data[7]),
    .rx7_first       (rx_first[7]),
    .rx7_last        (rx_last[7]),
    .rx7_bytes       (rx_bytes[7]),
    .rx7_conn        (rx_conn[7]),
    .rx7_seq         (rx_seq[7]),
    .rx7_refuse_valid(rx_refuse_valid[7]),
    .rx7_refuse_conn (rx_refuse_conn[7]),
    .rx7_refuse_seq  (rx_refuse_seq[7]),
    .rx7_refuse_len  (rx_refuse_len[7]),
    .pl7_valid       (pl_valid[7]),
    .pl7_ready       (pl_ready[7]),
    .pl7_addr        (pl_addr[7]),
    .pl7_data        (pl_data[7]),
    .pl7_be          (pl_be[7]),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .ev_data         (ev_data),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .cfg_phase       (cfg_phase)
  );

  // BENCH STATE
  string            test_name;
  int               errors;
  int               notes;
  longint           core_cycles;
  int               period_ps;
  real              period_ns;
  longint           watchdog_ps;
  bit               core_armed;           // core reset has acted and outputs are judged
  bit               rx_armed  [SLICES];
  random_source     random;
  tag_table         tags;
  slice_model       models    [SLICES];
  host_memory       memory;
  conn_stream       streams   [SLICES][$];

  bit               trace;

  // BENCH MESSAGES
  function automatic void bench_error(string text);
    errors++;
    if (errors <= 100) $display("BENCH ERROR %0.3f ns: %s", $realtime, text);
    if (errors == 3000) begin
      $display("BENCH FAIL stopped after %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void bench_note(string text);
    notes++;
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  // A control output that is unknown after reset is one fault, reported once a signal
  int unknown_reported [string];

  function automatic void unknown_output(string name);
    if (unknown_reported.exists(name)) begin
      unknown_reported[name]++;
      return;
    end
    unknown_reported[name] = 1;
    bench_error($sformatf("%s unknown after reset", name));
  endfunction

  // CLOCKS
  initial begin
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_clk = 0;
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      core_clk = 1;
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 0;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_rx_clock
    initial begin
      rx_clk[s] = 0;
      #(real'((s * 331 + 97) % RX_PERIOD_PS) / 1000.0);
      forever begin
        rx_clk[s] = 1;
        #(real'(RX_PERIOD_PS / 2) / 1000.0);
        rx_clk[s] = 0;
        #(real'(RX_PERIOD_PS / 2) / 1000.0);
      end
    end
  end

  initial begin
    scan_clk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // One rx edge of a slice chosen at run time; the case keeps every event control static
  task automatic rx_edge(int slice);
    case (slice)
      0: @(posedge rx_clk[0]);
      1: @(posedge rx_clk[1]);
      2: @(posedge rx_clk[2]);
      3: @(posedge rx_clk[3]);
      4: @(posedge rx_clk[4]);
      5: @(posedge rx_clk[5]);
      6: @(posedge rx_clk[6]);
      default: @(posedge rx_clk[7]);
    endcase
  endtask

  task automatic rx_wait(int slice, int cycles);
    repeat (cycles) rx_edge(slice);
  endtask

  // RX DRIVERS
  // A beat stays on the port until it is taken. A segment's first beat runs the model, because events for
  // a segment can leave before its last beat is taken.
  segment_item      rx_queue        [SLICES][$];
  segment_item      rx_current      [SLICES];
  int               rx_beat         [SLICES];
  int               rx_gap_percent  [SLICES];
  bit               rx_modeling     [SLICES];
  longint           rx_offered      [SLICES];
  longint           rx_accepted     [SLICES];
  bit               rx_counting     [SLICES];
  int               rx_segments_in  [SLICES];
  realtime          rx_mark_time    [SLICES];
  int               rx_full_cycles  [SLICES];   // rx cycles with a beat waiting and rx_ready low
  bit               rx_mark_pl_busy [SLICES];
  int               rx_last_id      [SLICES];   // last segment whose every beat was taken
  realtime          rx_done_time    [SLICES];   // and when its last beat was taken
  int               segment_ids;

  function automatic void put_beat(int slice, segment_item item, int beat);
    bit [255:0] data;
    int         count;
    data = '0;
    count = item.bytes.size() - 32 * beat;
    if (count > 32) count = 32;
    for (int i = 0; i < count; i++) data[8*i +: 8] = item.bytes[32 * beat + i];
    rx_data[slice]  <= data;
    rx_first[slice] <= beat == 0;
    rx_last[slice]  <= beat == item.beats() - 1;
    rx_bytes[slice] <= 6'(count);
    rx_conn[slice]  <= 8'(item.conn);
    rx_seq[slice]   <= item.seq;
    rx_valid[slice] <= 1;
  endfunction

  for (genvar s = 0; s < SLICES; s++) begin : g_rx_driver
    always @(posedge rx_clk[s]) begin
      bit taken;
      taken = rx_valid[s] === 1'b1 && rx_ready[s] === 1'b1;
      if (rx_counting[s] && rx_valid[s] === 1'b1) rx_offered[s]++;
      if (rx_valid[s] === 1'b1 && rx_ready[s] === 1'b1 && rx_reset_low_cycles[s] > 3)
        bench_error($sformatf("rx%0d: beat taken three rx cycles into rx_rst_n%0d", s, s));
      if (rx_armed[s] && $isunknown(rx_ready[s])) unknown_output($sformatf("rx%0d: rx_ready", s));
      if (rx_valid[s] === 1'b1 && rx_ready[s] === 1'b0) rx_full_cycles[s]++;
      if (taken && rx_current[s] == null) begin
        bench_error($sformatf("rx%0d: beat taken after the engine withdrew it", s));
      end else if (taken) begin
        if (rx_counting[s]) rx_accepted[s]++;
        rx_current[s].beats_accepted++;
        if (rx_beat[s] == 0) segment_started(rx_current[s]);
        if (rx_beat[s] == rx_current[s].mark_beat) begin
          rx_mark_time[s] = $realtime;
          rx_mark_pl_busy[s] = pl_valid[s] === 1'b1;
        end
        rx_beat[s]++;
        if (rx_beat[s] == rx_current[s].beats()) begin
          rx_current[s].accepted = 1;
          rx_last_id[s] = rx_current[s].id;
          rx_done_time[s] = $realtime;
          rx_segments_in[s]++;
          rx_current[s] = null;
        end
      end

      // next beat
      if (rx_current[s] == null && rx_queue[s].size() > 0) begin
        rx_current[s] = rx_queue[s].pop_front();
        rx_beat[s] = 0;
      end
      if (rx_current[s] != null && (rx_current[s].stop_beat < 0 || rx_beat[s] < rx_current[s].stop_beat) &&
          (rx_valid[s] === 1'b1 && !taken || rx_gap_percent[s] == 0 || random.range(0, 99) >= rx_gap_percent[s]))
        put_beat(s, rx_current[s], rx_beat[s]);
      else if (rx_current[s] == null || taken)
        rx_valid[s] <= 0;
    end
  end

  function automatic int queued_beats(int slice);
    int count;
    count = 0;
    foreach (rx_queue[slice][i]) count += rx_queue[slice][i].beats();
    if (rx_current[slice] != null) count += rx_current[slice].beats() - rx_beat[slice];
    return count;
  endfunction

  function automatic void send(segment_item item);
    item.id = segment_ids++;
    rx_queue[item.slice].push_back(item);
  endfunction

  task automatic send_wait(segment_item item);
    send(item);
    while (!item.accepted && !item.aborted) rx_edge(item.slice);
  endtask

  // Drops the segment on the port, as the engine does when its rx side is reset
  function automatic void rx_drop_current(int slice);
    if (rx_current[slice] != null) begin
      rx_current[slice].aborted = 1;
      rx_current[slice] = null;
    end
    rx_valid[slice] = 0;
  endfunction

  // MODEL AND SCOREBOARD LINKS
  expected_event    pending_events [SLICES][$];
  refusal           pending_refusals [SLICES][$];
  bit               ignore_slice   [SLICES];
  int               ignored_events;
  int               ignored_writes;
  int               events_seen;
  int unsigned      ring_read      [SLICES];   // CTRL events the host has seen
  bit               ring_done      [SLICES][int unsigned];
  int unsigned      ring_released  [SLICES];
  int unsigned      ring_cons_taken [SLICES];   // RING_CONS whose write has completed
  int               retries_due    [SLICES][256];
  int               ring_full_refusals [SLICES];
  int               ring_follow_refusals [SLICES];   // later segments of the connection refused with it

  function automatic conn_stream find_stream(int slice, int conn);
    foreach (streams[slice][i]) if (streams[slice][i].setup.conn == conn) return streams[slice][i];
    return null;
  endfunction

  function automatic void collect_model(int slice);
    slice_model model;
    model = models[slice];
    while (model.events.size() > 0) begin
      expected_event entry;
      entry = model.events.pop_front();
      entry.segment = segment_ids;
      pending_events[slice].push_back(entry);
    end
    while (model.placements.size() > 0) memory.expect_bytes(model.placements.pop_front());
    while (model.refusals.size() > 0) pending_refusals[slice].push_back(model.refusals.pop_front());
  endfunction

  // Runs the model on a segment and keeps what it made of it
  segment_record modeled [SLICES][$];

  function automatic segment_record model_segment(segment_item item, output bit refused);
    segment_record record;
    slice_model    model;
    int unsigned   counts [8];
    model = models[item.slice];
    record = new();
    record.item = item;
    record.ring_cons = ring_cons_taken[item.slice];
    counts = model.counts;
    refused = model.segment(item.conn, item.seq, item.bytes, item.no_spare);
    foreach (counts[i]) record.counts[i] = model.counts[i] - counts[i];
    record.start_state = model.last_before;
    if (model.last_result != null) record.marks = model.last_result.marks;
    while (model.events.size() > 0) begin
      record.events.push_back(model.events.pop_front());
      record.events[$].segment = item.id;
    end
    while (model.placements.size() > 0) record.placements.push_back(model.placements.pop_front());
    while (model.refusals.size() > 0) begin
      record.refusals.push_back(model.refusals.pop_front());
      record.refusals[$].segment = item.id;
    end
    return record;
  endfunction

  // A segment's results go after those of every earlier segment, which normally means at the end
  function automatic void expect_record(segment_record record);
    int slice;
    int place;
    slice = record.item.slice;
    foreach (record.events[k]) begin
      place = pending_events[slice].size();
      foreach (pending_events[slice][i]) begin
        if (pending_events[slice][i].segment > record.item.id) begin
          place = i;
          break;
        end
      end
      pending_events[slice].insert(place, record.events[k]);
    end
    foreach (record.placements[k]) memory.expect_bytes(record.placements[k]);
    foreach (record.refusals[k]) expect_refusal_in_order(record.refusals[k]);
  endfunction

  function automatic void expect_refusal_in_order(refusal due);
    int place;
    place = pending_refusals[due.slice].size();
    foreach (pending_refusals[due.slice][i]) begin
      if (pending_refusals[due.slice][i].segment > due.segment) begin
        place = i;
        break;
      end
    end
    pending_refusals[due.slice].insert(place, due);
  endfunction

  function automatic void segment_started(segment_item item);
    bit            refused;
    segment_record record;
    if (item.retry) retries_due[item.slice][item.conn]--;
    if (!rx_modeling[item.slice] || !item.modeled) return;
    collect_model(item.slice);
    record = model_segment(item, refused);
    item.refused = refused;
    if (trace) begin
      $display("TRACE %0.3f rx%0d conn %0d seq 0x%08h len %0d%s", $realtime, item.slice, item.conn, item.seq,
               item.bytes.size(), refused ? " refused" : "");
      foreach (record.events[i]) $display("TRACE   expect %s", event_text(record.events[i].value));
    end
    expect_record(record);
    modeled[item.slice].push_back(record);
    if (modeled[item.slice].size() > 512) void'(modeled[item.slice].pop_front());
    if (refused && (item.stream_offset >= 0 || retries_due[item.slice][item.conn] > 0))
      deliver_again(refused_bytes(item, record.refusals[0].seq));
  endfunction

  // The bytes of a segment from a refused one on, with their place in the stream
  function automatic segment_item refused_bytes(segment_item item, bit [31:0] seq);
    segment_item tail;
    if (seq == item.seq) return item;
    tail = new(item.slice, item.conn, seq);
    for (int i = int'(seq - item.seq); i < item.bytes.size(); i++) tail.bytes.push_back(item.bytes[i]);
    tail.stream_offset = item.stream_offset >= 0 ? item.stream_offset + int'(seq - item.seq) : -1;
    return tail;
  endfunction

  // The engine keeps refused bytes and delivers them again in order. A stream puts them back among its own
  // segments. A directed segment goes back on the port, at once or after the slice's retry delay, and while such
  // retries are due every later segment of its connection that is refused goes after them. A case that follows
  // the engine's duties itself keeps them instead (delay -1).
  int               retry_delay    [SLICES];
  segment_item      retry_waiting  [SLICES][$];
  longint           retry_time     [SLICES][$];
  segment_item      retry_kept     [SLICES][$];

  function automatic void deliver_again(segment_item item);
    segment_item again;
    if (item.stream_offset >= 0) begin
      conn_stream stream;
      stream = find_stream(item.slice, item.conn);
      if (stream != null) stream.refused(item);
      return;
    end
    again = new(item.slice, item.conn, item.seq);
    again.bytes = item.bytes;
    again.retry = 1;
    retries_due[item.slice][item.conn]++;
    if (retry_delay[item.slice] < 0) begin
      retry_kept[item.slice].push_back(again);
    end else if (retry_delay[item.slice] == 0) begin
      send(again);
    end else begin
      retry_waiting[item.slice].push_back(again);
      retry_time[item.slice].push_back(core_cycles + longint'(retry_delay[item.slice]));
    end
  endfunction

  // FULL-RING REFUSALS
  // The slice refuses a control PDU whose header finds the ring full while another connection's control PDU
  // holds a slot and waits for a later segment (Control ring). Whether that happens depends on when the host
  // releases slots, so the bench takes it when it is seen, on the refusal port or as its NOT_PLACED event,
  // and then withdraws what the model made of the refused bytes and of the connection's later segments.
  function automatic bit ring_full_refusal(int slice, int conn, bit [31:0] seq, int unsigned len, output string why);
    segment_record record;
    ring_mark      mark;
    segment_record later [$];
    int            first;
    int            slots;
    int            cancel [$];
    bit [127:0]    word;
    expected_event entry;
    refusal        due;
    bit            protocol;

    // the segment and the control header that the refusal names
    why = "";
    record = null;
    first = -1;
    foreach (modeled[slice][i]) begin
      segment_record candidate;
      candidate = modeled[slice][i];
      if (candidate.withdrawn || candidate.item.aborted || candidate.item.conn != conn || candidate.start_state == null)
        continue;
      if (candidate.item.seq + candidate.item.bytes.size() != seq + len) continue;
      foreach (candidate.marks[k]) begin
        if (candidate.marks[k].first_in_segment ? seq == candidate.item.seq : seq == candidate.marks[k].pdu_seq) begin
          record = candidate;
          mark = candidate.marks[k];
          first = k;
          break;
        end
      end
      if (record != null) begin
        for (int j = i + 1; j < modeled[slice].size(); j++)
          if (modeled[slice][j].item.conn == conn && !modeled[slice][j].withdrawn && !modeled[slice][j].item.aborted)
            later.push_back(modeled[slice][j]);
        break;
      end
    end
    if (record == null) begin
      why = "no control header of the connection that took a ring slot ends in a segment with those bytes";
      return 0;
    end

    // ring full, counting the control headers ahead, with another connection's PDU waiting
    slots = 1 << models[slice].ring_log2;
    if (mark.waiting == 0) begin
      why = "no other connection's control PDU held a slot waiting for a later segment";
      return 0;
    end
    if (mark.ring_index - int'(record.ring_cons) < slots) begin
      why = $sformatf("the ring was not full (entry %0d, consumer %0d when the segment was taken, %0d slots)",
                      mark.ring_index, record.ring_cons, slots);
      return 0;
    end
    if (trace)
      $display("TRACE %0.3f rx%0d conn %0d seq 0x%08h len %0d refused for a full ring, entry %0d, %0d later segments",
               $realtime, slice, conn, seq, len, mark.ring_index, later.size());
    collect_model(slice);

    // withdraw the refused PDU and what follows it in the segment, then the later segments
    withdraw_results(slice, record, mark.events_before, mark.placements_before, mark.counts_before);
    for (int k = first; k < record.marks.size(); k++) cancel.push_back(record.marks[k].ring_index);
    foreach (record.refusals[k]) drop_refusal(slice, record.refusals[k]);
    record.refusals.delete();
    record.withdrawn = 1;
    foreach (later[j]) begin
      int unsigned none [8];
      foreach (none[i]) none[i] = 0;
      withdraw_results(slice, later[j], 0, 0, none);
      foreach (later[j].marks[k]) cancel.push_back(later[j].marks[k].ring_index);
      foreach (later[j].refusals[k]) drop_refusal(slice, later[j].refusals[k]);
      later[j].withdrawn = 1;
    end
    cancel.rsort();

    // the refused PDU never held a slot, so no later header saw it waiting
    for (int i = 0; i < modeled[slice].size(); i++) begin
      if (modeled[slice][i] == record) begin
        for (int j = i + 1; j < modeled[slice].size(); j++)
          foreach (modeled[slice][j].marks[k]) modeled[slice][j].marks[k].waiting[conn] = 0;
        break;
      end
    end
    foreach (cancel[k]) ring_entry_cancel(slice, cancel[k]);

    // the connection stands at the refused PDU's first byte, or before the segment when the PDU is its first
    if (mark.first_in_segment) models[slice].restore(conn, record.start_state);
    else models[slice].restore(conn, models[slice].pdu_start(record.start_state, seq));
    protocol = models[slice].conns[conn].protocol;
    word = event_word(EV_NOT_PLACED, slice, conn, 0, WHY_RING_FULL, protocol, 0, len, seq, 0);
    entry = new(word, '1, slice, conn);
    entry.note = "control PDU refused for a full ring";
    entry.segment = record.item.id;
    due = new(slice, conn, seq, len);
    due.segment = record.item.id;
    record.events.delete();
    record.placements.delete();
    record.marks.delete();
    record.events.push_back(entry);
    record.refusals.push_back(due);
    models[slice].counts[CNT_NOT_PLACED]++;
    expect_record(record);
    ring_full_refusals[slice]++;

    // the engine sends the refused bytes again, ahead of the later segments
    deliver_again(refused_bytes(record.item, seq));

    // the later segments meet the connection as it now stands
    foreach (later[j]) begin
      segment_record redone;
      bit            refused;
      bit            was_refused;
      was_refused = later[j].item.refused;
      redone = model_segment(later[j].item, refused);
      later[j].item.refused = refused;
      expect_record(redone);
      foreach (modeled[slice][i]) begin
        if (modeled[slice][i] == later[j]) begin
          modeled[slice][i] = redone;
          break;
        end
      end
      if (refused) ring_follow_refusals[slice]++;
      if (refused && !was_refused) deliver_again(refused_bytes(later[j].item, redone.refusals[0].seq));
    end
    return 1;
  endfunction

  function automatic void drop_refusal(int slice, refusal due);
    foreach (pending_refusals[slice][i]) begin
      if (pending_refusals[slice][i] == due) begin
        pending_refusals[slice].delete(i);
        return;
      end
    end
  endfunction

  function automatic void withdraw_results(int slice, segment_record record, int events_from, int placements_from,
                                           int unsigned counts_before [8]);
    for (int k = events_from; k < record.events.size(); k++) begin
      bit found;
      found = 0;
      foreach (pending_events[slice][i]) begin
        if (pending_events[slice][i] == record.events[k]) begin
          pending_events[slice].delete(i);
          found = 1;
          break;
        end
      end
      if (!found && !record.events[k].optional_event)
        bench_error($sformatf("ev: %s came for a PDU that the slice then refused for a full ring",
                              event_text(record.events[k].value)));
    end
    for (int k = placements_from; k < record.placements.size(); k++)
      if (record.placements[k].ring_index < 0 && !record.placements[k].permitted) memory.withdraw(record.placements[k]);
    foreach (record.counts[i]) models[slice].counts[i] -= record.counts[i] - counts_before[i];
  endfunction

  // Every later entry of the ring moves down one slot, in the model, the scoreboard and the expected events
  function automatic void ring_entry_cancel(int slice, int index);
    int slots;
    slots = 1 << models[slice].ring_log2;
    models[slice].ring_cancel(index);
    memory.ring_cancel(slice, index);
    foreach (pending_events[slice][i]) begin
      expected_event entry;
      entry = pending_events[slice][i];
      if (entry.ring_index > index) begin
        entry.ring_index--;
        entry.value[43:32] = 12'(entry.ring_index % slots);
      end
    end
    foreach (modeled[slice][i])
      foreach (modeled[slice][i].marks[k])
        if (modeled[slice][i].marks[k].ring_index > index) modeled[slice][i].marks[k].ring_index--;
  endfunction

  // REFUSAL MONITORS
  int        refusals_seen;
  int        refusal_count [SLICES];   // pulses on each port
  realtime   refusal_time  [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_refusal_monitor
    bit        refuse_held = 0;        // a pulse seen, whose fields must hold until the next one
    bit [55:0] refuse_fields;
    bit        in_reset = 0;
    bit [55:0] dropped_fields [$];     // refusals due when a core reset began
    int        pin_low = 0;            // rx cycles of rx_rst_n low, up to the previous edge
    bit        rx_reset_open = 0;      // an rx reset whose refusals are judged when rx_ready rises
    int        rx_reset_last;          // last segment taken whole before it
    bit        rx_reset_core;

    always @(posedge rx_clk[s]) begin
      bit [55:0] fields;
      bit        dropped;
      fields = {rx_refuse_conn[s], rx_refuse_seq[s], rx_refuse_len[s]};
      if (rx_armed[s] && $isunknown(rx_refuse_valid[s])) unknown_output($sformatf("rx%0d: rx_refuse_valid", s));

      // An rx reset drops no refusal and raises none while the pin is low. The rx side sees the pin through a
      // two-flop synchronizer, so a pulse launched in the first two edges of the reset is not held against it.
      if (rx_rst_n[s] !== 1'b1 && !rx_reset_open) begin
        rx_reset_open = 1;
        rx_reset_last = rx_last_id[s];
        rx_reset_core = 0;
      end
      if (core_rst_n !== 1'b1) rx_reset_core = 1;
      if (rx_armed[s] && rx_refuse_valid[s] === 1'b1 && pin_low >= 3)
        bench_error($sformatf("rx%0d: refusal pulse while rx_rst_n%0d is low (conn %0d seq 0x%08h len %0d)", s, s,
                              fields[55:48], fields[47:16], fields[15:0]));
      pin_low = rx_rst_n[s] === 1'b0 ? pin_low + 1 : 0;

      // The fields keep their value through a reset. Only a refusal that a core reset drops before it has crossed
      // may reach them without a pulse, so the refusals still due are noted when the core reset begins.
      if (core_rst_n !== 1'b1) begin
        if (!in_reset)
          foreach (pending_refusals[s][i])
            dropped_fields.push_back({pending_refusals[s][i].conn[7:0], pending_refusals[s][i].seq,
                                      pending_refusals[s][i].len[15:0]});
        in_reset = 1;
      end else begin
        in_reset = 0;
      end

      if (rx_armed[s] && rx_refuse_valid[s] === 1'b1) begin
        refuse_held = 1;
        refuse_fields = fields;
        dropped_fields.delete();
      end else if (refuse_held && fields !== refuse_fields) begin
        dropped = 0;
        foreach (dropped_fields[i]) if (fields === dropped_fields[i]) dropped = 1;
        if (dropped) begin
          refuse_fields = fields;
        end else begin
          bench_error($sformatf("rx%0d: refusal fields changed between pulses, from conn %0d seq 0x%08h len %0d to conn %0d seq 0x%08h len %0d",
                                s, refuse_fields[55:48], refuse_fields[47:16], refuse_fields[15:0], fields[55:48],
                                fields[47:16], fields[15:0]));
          refuse_held = 0;
        end
      end
      if (rx_armed[s] && rx_refuse_valid[s] === 1'b1) begin
        refusals_seen++;
        refusal_count[s]++;
        refusal_time[s] = $realtime;
        if (ignore_slice[s]) begin
          ignored_events++;
        end else if (!refusal_fits(s) && !refusal_for_full_ring(s)) begin
          // reported
        end else begin
          refusal due;
          due = pending_refusals[s].pop_front();
          if (rx_refuse_conn[s] != due.conn[7:0] || rx_refuse_seq[s] != due.seq || rx_refuse_len[s] != due.len[15:0])
            bench_error($sformatf("rx%0d: refusal conn %0d seq 0x%08h len %0d, expected conn %0d seq 0x%08h len %0d",
                                  s, rx_refuse_conn[s], rx_refuse_seq[s], rx_refuse_len[s], due.conn, due.seq,
                                  due.len));
        end
      end

      // every refusal of a segment taken before the rx reset has come by the time rx_ready rises again
      if (rx_reset_open && rx_rst_n[s] === 1'b1 && rx_ready[s] === 1'b1) begin
        rx_reset_open = 0;
        if (!rx_reset_core && !ignore_slice[s])
          foreach (pending_refusals[s][i])
            if (pending_refusals[s][i].segment <= rx_reset_last)
              bench_error($sformatf("rx%0d: refusal conn %0d seq 0x%08h len %0d of a segment taken before the rx reset not reported when rx_ready rose",
                                    s, pending_refusals[s][i].conn, pending_refusals[s][i].seq, pending_refusals[s][i].len));
      end
    end
  end

  function automatic bit refusal_fits(int slice);
    refusal due;
    if (pending_refusals[slice].size() == 0) return 0;
    due = pending_refusals[slice][0];
    return rx_refuse_conn[slice] == due.conn[7:0] && rx_refuse_seq[slice] == due.seq && rx_refuse_len[slice] == due.len[15:0];
  endfunction

  // A refusal that the model did not foresee is taken only as a legal refusal for a full ring
  function automatic bit refusal_for_full_ring(int slice);
    string why;
    if (ring_full_refusal(slice, rx_refuse_conn[slice], rx_refuse_seq[slice], rx_refuse_len[slice], why)) return 1;
    if (pending_refusals[slice].size() > 0) return 1;
    bench_error($sformatf("rx%0d: refusal conn %0d seq 0x%08h len %0d where none is due (not for a full ring: %s)", slice,
                          rx_refuse_conn[slice], rx_refuse_seq[slice], rx_refuse_len[slice], why));
    return 0;
  endfunction

  // PLACEMENT MONITORS
  int               pl_ready_percent [SLICES];
  bit               pl_ready_hold    [SLICES];   // held low by a test
  longint           pl_writes        [SLICES];
  realtime          pl_last_time     [SLICES];
  bit               pl_was_stalled   [SLICES];
  logic [63:0]      pl_stalled_addr  [SLICES];
  logic [31:0]      pl_stalled_be    [SLICES];
  logic [255:0]     pl_stalled_data  [SLICES];
  int               latency_samples  [SLICES][$];
  bit               latency_armed    [SLICES];
  bit [63:0]        watch_low        [SLICES];   // writes into [low, high) are timed by a test
  bit [63:0]        watch_high       [SLICES];
  realtime          watch_last_time  [SLICES];
  int               watch_count      [SLICES];

  function automatic bit contiguous_lanes(logic [31:0] be);
    bit [32:0] sum;
    sum = {1'b0, be} + 33'd1;
    return be != 0 && (sum & {1'b0, be}) == 0;
  endfunction

  // A core reset withdraws a waiting write or event, so the hold rule is judged only outside it
  for (genvar s = 0; s < SLICES; s++) begin : g_pl_monitor
    always @(posedge core_clk) begin
      if (core_armed && core_rst_n === 1'b1) begin
        if ($isunknown(pl_valid[s])) unknown_output($sformatf("pl%0d: pl_valid", s));
        if (pl_was_stalled[s] && (pl_valid[s] !== 1'b1 || pl_addr[s] !== pl_stalled_addr[s] ||
                                  pl_be[s] !== pl_stalled_be[s] || pl_data[s] !== pl_stalled_data[s]))
          bench_error($sformatf("pl%0d: write changed or withdrawn before pl_ready", s));
        pl_was_stalled[s] = pl_valid[s] === 1'b1 && pl_ready[s] !== 1'b1;
        pl_stalled_addr[s] = pl_addr[s];
        pl_stalled_be[s] = pl_be[s];
        pl_stalled_data[s] = pl_data[s];
        if (pl_valid[s] === 1'b1 && pl_ready[s] === 1'b1) placement_write(s);
      end else begin
        pl_was_stalled[s] = 0;
      end
      pl_ready[s] <= !pl_ready_hold[s] && random.range(0, 99) < pl_ready_percent[s];
    end

    always @(posedge pl_valid[s]) begin
      if (latency_armed[s] && core_armed) begin
        int cycles;
        cycles = int'(($realtime - rx_mark_time[s]) * 1000.0 + 0.5);
        cycles = (cycles + period_ps - 1) / period_ps;
        latency_armed[s] = 0;
        latency_samples[s].push_back(cycles);
      end
    end
  end

  function automatic void placement_write(int slice);
    int lanes;
    pl_writes[slice]++;
    pl_last_time[slice] = $realtime;
    if (!contiguous_lanes(pl_be[slice])) begin
      bench_error($sformatf("pl%0d: byte enables 0x%08h are not contiguous from lane 0", slice, pl_be[slice]));
      return;
    end
    if (pl_addr[slice] >= watch_low[slice] && pl_addr[slice] < watch_high[slice]) begin
      watch_last_time[slice] = $realtime;
      watch_count[slice]++;
    end
    if (ignore_slice[slice]) begin
      ignored_writes++;
      return;
    end
    lanes = $countones(pl_be[slice]);
    if (trace) $display("TRACE %0.3f pl%0d write 0x%016h %0d bytes", $realtime, slice, pl_addr[slice], lanes);
    for (int i = 0; i < lanes; i++) memory.write_byte(slice, pl_addr[slice] + i, pl_data[slice][8*i +: 8]);
  endfunction

  // EVENT MONITOR
  int               ev_ready_percent;
  bit               ev_ready_hold;
  bit               ev_was_stalled;
  logic [127:0]     ev_stalled_data;

  always @(posedge core_clk) begin
    if (core_armed && core_rst_n === 1'b1) begin
      if ($isunknown(ev_valid)) unknown_output("ev: ev_valid");
      if (ev_was_stalled && (ev_valid !== 1'b1 || ev_data !== ev_stalled_data))
        bench_error("ev: event changed or withdrawn before ev_ready");
      ev_was_stalled = ev_valid === 1'b1 && ev_ready !== 1'b1;
      ev_stalled_data = ev_data;
      if (ev_valid === 1'b1 && ev_ready === 1'b1) event_arrivals.push_back(ev_data);
    end else begin
      ev_was_stalled = 0;
    end
    ev_ready <= !ev_ready_hold && random.range(0, 99) < ev_ready_percent;
  end

  // Events are judged half a cycle after their handshake, once the placement writes of the same edge are in
  bit [127:0] event_arrivals [$];

  // Events of each slice, and those of cut control PDUs, counted as they leave. A case that needs their order
  // keeps a log of its slice's events meanwhile.
  int         slice_events [SLICES];
  int         cut_events   [SLICES];
  bit         ev_logging   [SLICES];
  bit [127:0] ev_log       [SLICES][$];

  always @(negedge core_clk) while (event_arrivals.size() > 0) event_seen(event_arrivals.pop_front());

  function automatic void event_seen(bit [127:0] value);
    int slice;
    int conn;
    events_seen++;
    if (trace) $display("TRACE %0.3f event %s", $realtime, event_text(value));
    slice = value[6:4];
    conn = value[14:7];
    slice_events[slice]++;
    if (value[3:0] == EV_CTRL && value[CTRL_CUT_BIT]) cut_events[slice]++;
    if (ev_logging[slice]) ev_log[slice].push_back(value);
    // the host releases the slots whose CTRL events it has seen, in ring order
    if (value[3:0] == EV_CTRL && !ignore_slice[slice]) begin
      int unsigned slots;
      int unsigned entry;
      slots = 1 << memory.ring_log2[slice];
      entry = ring_read[slice] + ((value[43:32] - ring_read[slice]) % slots);
      ring_done[slice][entry] = 1;
      while (ring_done[slice].exists(ring_read[slice])) begin
        ring_done[slice].delete(ring_read[slice]);
        ring_read[slice]++;
      end
    end
    if (ignore_slice[slice]) begin
      ignored_events++;
      return;
    end
    if (event_fits(slice, value)) return;
    if (value[3:0] == EV_NOT_PLACED && value[19:16] == WHY_RING_FULL) begin
      string why;
      if (ring_full_refusal(slice, conn, value[95:64], value[63:32], why) && event_fits(slice, value)) return;
      bench_error($sformatf("ev: unexpected event %s (not for a full ring: %s)", event_text(value), why));
      return;
    end
    bench_error($sformatf("ev: unexpected event %s", event_text(value)));
  endfunction

  // Events of one slice leave in the order the slice raised them
  function automatic bit event_fits(int slice, bit [127:0] value);
    foreach (pending_events[slice][i]) begin
      expected_event due;
      due = pending_events[slice][i];
      if (!due.fits(value)) continue;
      for (int j = 0; j < i; j++) begin
        if (!pending_events[slice][j].optional_event && !pending_events[slice][j].passed_over) begin
          bench_error($sformatf("ev: %s came before the earlier %s", event_text(value),
                                event_text(pending_events[slice][j].value)));
          pending_events[slice][j].passed_over = 1;
          break;
        end
      end
      event_matched(due, value);
      pending_events[slice].delete(i);
      return 1;
    end
    return 0;
  endfunction

  // Ordering checks made when an event leaves (R3 and the close rule)
  function automatic void event_matched(expected_event due, bit [127:0] value);
    if (value[3:0] == EV_NOT_PLACED && due.fits_alternative(value)) begin
      memory.fence_drop(due.range_addr, due.range_len);
      models[due.slice].counts[CNT_DONE]--;
      models[due.slice].counts[CNT_NOT_PLACED]++;
      if (due.value[15]) models[due.slice].counts[CNT_DATA_DIGEST]--;
      return;
    end
    if (due.range_len > 0 && !memory.range_written(due.range_addr, due.range_len))
      bench_error($sformatf("ev: %s left before all %0d bytes of its data were written", event_text(value),
                            due.range_len));
    if (due.ring_index >= 0 && memory.judge_ring(due.slice, due.ring_index) != 0)
      bench_error($sformatf("ev: %s left before its ring entry %0d was written", event_text(value), due.ring_index));
    if (value[3:0] == EV_CLOSED && memory.outstanding[due.slice * 256 + due.conn] != 0)
      bench_error($sformatf("ev: close of slice %0d conn %0d reported with %0d of its bytes not yet written",
                            due.slice, due.conn, memory.outstanding[due.slice * 256 + due.conn]));
  endfunction

  function automatic int pending_count(int slice);
    int count;
    count = 0;
    foreach (pending_events[slice][i]) if (!pending_events[slice][i].optional_event) count++;
    return count + pending_refusals[slice].size();
  endfunction

  // An expected event that no event has matched yet
  function automatic bit event_due(int slice, expected_event entry);
    foreach (pending_events[slice][i]) if (pending_events[slice][i] == entry) return 1;
    return 0;
  endfunction

  function automatic void drop_expected(int slice, expected_event entry);
    foreach (pending_events[slice][i]) begin
      if (pending_events[slice][i] == entry) begin
        pending_events[slice].delete(i);
        return;
      end
    end
  endfunction

  // Events of one type and connection in a slice's log, counting CTRL events with or without the cut flag
  function automatic int logged(int slice, int conn, bit [3:0] kind, bit cut = 0);
    int count;
    count = 0;
    foreach (ev_log[slice][i]) begin
      bit [127:0] value;
      value = ev_log[slice][i];
      if (value[14:7] != conn || value[3:0] != kind) continue;
      if (kind == EV_CTRL && value[CTRL_CUT_BIT] != cut) continue;
      count++;
    end
    return count;
  endfunction

  function automatic int logged_at(int slice, int conn, bit [3:0] kind, bit cut = 0);
    foreach (ev_log[slice][i]) begin
      bit [127:0] value;
      value = ev_log[slice][i];
      if (value[14:7] == conn && value[3:0] == kind && (kind != EV_CTRL || value[CTRL_CUT_BIT] == cut)) return i;
    end
    return -1;
  endfunction

  // AXI4-LITE MASTER
  // The master runs on core_clk and moves only on the edges that cfg_phase marks as cfg_clk edges.
  typedef struct {
    bit        write;
    bit [31:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
  } axi_request_t;

  axi_request_t     axi_queue [$];
  int               axi_tickets;
  int               axi_completed;
  bit [31:0]        axi_result_data [int];
  bit [1:0]         axi_result_resp [int];
  bit               axi_result_lost [int];
  bit               axi_active;
  axi_request_t     axi_current;
  bit               axi_aw_done;
  bit               axi_w_done;
  int               axi_aw_delay;
  int               axi_w_delay;
  int               axi_edges;
  int               axi_response_delay;
  int               cfg_edges_after_reset;   // running cfg_clk edges since cfg_rst_n was last released
  bit               axi_r_waiting;
  bit [33:0]        axi_r_held;
  bit               axi_b_waiting;
  bit [1:0]         axi_b_held;

  function automatic void axi_finish(bit [31:0] data, bit [1:0] resp, bit lost);
    axi_result_data[axi_completed] = data;
    axi_result_resp[axi_completed] = resp;
    axi_result_lost[axi_completed] = lost;
    axi_completed++;
    axi_active = 0;
  endfunction

  always @(posedge core_clk) begin
    if (cfg_rst_n === 1'b1 && cfg_phase === 1'b1 && cfg_edges_after_reset < 1000) cfg_edges_after_reset++;
    if (cfg_rst_n !== 1'b1) begin
      cfg_edges_after_reset = 0;
      axi_r_waiting = 0;
      axi_b_waiting = 0;
      s_axi_awvalid <= 0;
      s_axi_wvalid  <= 0;
      s_axi_bready  <= 0;
      s_axi_arvalid <= 0;
      s_axi_rready  <= 0;
      // The master is reset with the port. The access in progress and every queued access end without a
      // response, so nothing queued before the release is sent after it.
      if (axi_active) axi_finish(32'h0, 2'b11, 1);
      while (axi_queue.size() > 0) begin
        void'(axi_queue.pop_front());
        axi_finish(32'h0, 2'b11, 1);
      end
    end else if (core_armed && $isunknown(cfg_phase)) begin
      unknown_output("axi: cfg_phase");
    end else if (cfg_phase === 1'b1) begin
      if (core_armed && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        unknown_output("axi: a handshake output");
      if (s_axi_bvalid === 1'b1 && !(axi_active && axi_current.write && axi_aw_done && axi_w_done))
        bench_error("axi: write response without a write in progress");
      if (s_axi_rvalid === 1'b1 && !(axi_active && !axi_current.write && !s_axi_arvalid))
        bench_error("axi: read data without a read in progress");
      if (trace) begin
        if (s_axi_awvalid && s_axi_awready === 1'b1) $display("TRACE %0.3f axi aw 0x%08h", $realtime, s_axi_awaddr);
        if (s_axi_wvalid && s_axi_wready === 1'b1) $display("TRACE %0.3f axi w 0x%08h", $realtime, s_axi_wdata);
        if (s_axi_bvalid === 1'b1 && s_axi_bready) $display("TRACE %0.3f axi b %0d", $realtime, s_axi_bresp);
        if (s_axi_arvalid && s_axi_arready === 1'b1) $display("TRACE %0.3f axi ar 0x%08h", $realtime, s_axi_araddr);
        if (s_axi_rvalid === 1'b1 && s_axi_rready)
          $display("TRACE %0.3f axi r 0x%08h %0d", $realtime, s_axi_rdata, s_axi_rresp);
      end

      // a response stays on the port until it is taken, and the channel's ready stays low meanwhile
      if (axi_r_waiting && (s_axi_rvalid !== 1'b1 || {s_axi_rdata, s_axi_rresp} !== axi_r_held))
        bench_error("axi: read response changed or withdrawn before rready");
      if (axi_b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_b_held))
        bench_error("axi: write response changed or withdrawn before bready");
      axi_r_waiting = s_axi_rvalid === 1'b1 && !s_axi_rready;
      axi_r_held = {s_axi_rdata, s_axi_rresp};
      axi_b_waiting = s_axi_bvalid === 1'b1 && !s_axi_bready;
      axi_b_held = s_axi_bresp;
      if (axi_active && axi_aw_done && (axi_current.write ? s_axi_awready : s_axi_arready) !== 1'b0)
        bench_error($sformatf("axi: %s address ready before the response was taken",
                              axi_current.write ? "write" : "read"));
      if (axi_active && axi_current.write && axi_w_done && s_axi_wready !== 1'b0)
        bench_error("axi: write data ready before the response was taken");
      if (cfg_edges_after_reset <= 3 &&
          (s_axi_awvalid && s_axi_awready === 1'b1 || s_axi_wvalid && s_axi_wready === 1'b1 ||
           s_axi_arvalid && s_axi_arready === 1'b1))
        bench_error($sformatf("axi: transfer taken at cfg_clk edge %0d after the divider restarted",
                              cfg_edges_after_reset));
      if (axi_active) begin
        axi_edges++;
        if (axi_current.write) begin
          if (s_axi_awvalid && s_axi_awready === 1'b1) begin
            axi_aw_done = 1;
            s_axi_awvalid <= 0;
          end else if (!axi_aw_done && !s_axi_awvalid) begin
            if (axi_aw_delay <= 0) s_axi_awvalid <= 1;
            else axi_aw_delay--;
          end
          if (s_axi_wvalid && s_axi_wready === 1'b1) begin
            axi_w_done = 1;
            s_axi_wvalid <= 0;
          end else if (!axi_w_done && !s_axi_wvalid) begin
            if (axi_w_delay <= 0) s_axi_wvalid <= 1;
            else axi_w_delay--;
          end
          if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
            s_axi_bready <= 0;
            axi_finish(32'h0, s_axi_bresp, 0);
          end else if (axi_aw_done && axi_w_done) begin
            if (axi_response_delay <= 0) s_axi_bready <= 1;
            else axi_response_delay--;
          end
        end else begin
          if (s_axi_arvalid && s_axi_arready === 1'b1) begin
            axi_aw_done = 1;
            s_axi_arvalid <= 0;
          end
          if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
            s_axi_rready <= 0;
            axi_finish(s_axi_rdata, s_axi_rresp, 0);
          end else if (axi_aw_done) begin
            if (axi_response_delay <= 0) s_axi_rready <= 1;
            else axi_response_delay--;
          end
        end
        if (axi_active && axi_edges > 3000) begin
          bench_error($sformatf("axi: no response to %s of 0x%08h", axi_current.write ? "write" : "read",
                                axi_current.addr));
          s_axi_awvalid <= 0;
          s_axi_wvalid  <= 0;
          s_axi_arvalid <= 0;
          s_axi_bready  <= 0;
          s_axi_rready  <= 0;
          axi_finish(32'h0, 2'b11, 1);
        end
      end else if (axi_queue.size() > 0) begin
        axi_current = axi_queue.pop_front();
        axi_active = 1;
        axi_edges = 0;
        axi_aw_done = 0;
        axi_w_done = 0;
        axi_response_delay = random.chance(85) ? 0 : random.range(1, 3);
        if (axi_current.write) begin
          case (random.range(0, 9))
            0:       begin axi_aw_delay = 0; axi_w_delay = random.range(1, 3); end
            1:       begin axi_aw_delay = random.range(1, 3); axi_w_delay = 0; end
            default: begin axi_aw_delay = 0; axi_w_delay = 0; end
          endcase
          s_axi_awaddr  <= axi_current.addr;
          s_axi_wdata   <= axi_current.data;
          s_axi_wstrb   <= axi_current.strb;
          s_axi_awvalid <= axi_aw_delay == 0;
          s_axi_wvalid  <= axi_w_delay == 0;
        end else begin
          s_axi_araddr  <= axi_current.addr;
          s_axi_arvalid <= 1;
        end
      end
    end
  end

  task automatic axi_access(bit write, bit [31:0] addr, bit [31:0] data, bit [3:0] strb, output bit [31:0] rdata,
                            output bit [1:0] resp, output bit lost);
    axi_request_t request;
    int           ticket;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    ticket = axi_tickets++;
    axi_queue.push_back(request);
    while (axi_completed <= ticket) @(posedge core_clk);
    rdata = axi_result_data[ticket];
    resp = axi_result_resp[ticket];
    lost = axi_result_lost[ticket];
    axi_result_data.delete(ticket);
    axi_result_resp.delete(ticket);
    axi_result_lost.delete(ticket);
  endtask

  task automatic reg_write(bit [31:0] addr, bit [31:0] data, bit [1:0] expect_resp = RESP_OKAY,
                           bit [3:0] strb = 4'hF);
    bit [31:0] rdata;
    bit [1:0]  resp;
    bit        lost;
    axi_access(1, addr, data, strb, rdata, resp, lost);
    if (!lost && resp != expect_resp)
      bench_error($sformatf("axi: write of 0x%08h to 0x%04h gave response %0d, expected %0d", data, addr, resp,
                            expect_resp));
  endtask

  task automatic reg_read(bit [31:0] addr, output bit [31:0] data, input bit [1:0] expect_resp = RESP_OKAY);
    bit [1:0] resp;
    bit       lost;
    axi_access(0, addr, 0, 4'h0, data, resp, lost);
    if (!lost && resp != expect_resp)
      bench_error($sformatf("axi: read of 0x%04h gave response %0d, expected %0d", addr, resp, expect_resp));
  endtask


  // HOST OPERATIONS
  task automatic reg_expect(bit [31:0] addr, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      bench_error($sformatf("reg 0x%04h (%s) reads 0x%08h, expected 0x%08h under mask 0x%08h", addr, what, data,
                            value, mask));
  endtask

  task automatic tag_wait_idle(output int polls);
    bit [31:0] data;
    polls = 0;
    do begin
      reg_read(REG_TAG_CMD, data);
      polls++;
      if (polls > 2000) begin
        bench_error("tag command busy for 2000 reads");
        return;
      end
    end while (data[0]);
    memory.fence_done();
  endtask

  task automatic tag_registers(int index, bit [63:0] addr, bit [31:0] len, int slice, int conn, bit valid);
    reg_write(REG_TAG_INDEX, index);
    reg_write(REG_TAG_ADDR_LO, addr[31:0]);
    reg_write(REG_TAG_ADDR_HI, addr[63:32]);
    reg_write(REG_TAG_LEN, len);
    reg_write(REG_TAG_OWNER, {valid, 15'd0, 8'(conn), 5'd0, 3'(slice)});
  endtask

  task automatic tag_command(int index, bit [63:0] addr, bit [31:0] len, int slice, int conn, bit valid);
    tag_registers(index, addr, len, slice, conn, valid);
    fence_begin(index);
    reg_write(REG_TAG_CMD, 1);
  endtask

  // FENCES
  // A PDU of the old entry that has not finished may end as a tag miss, with the rest of its bytes unwritten.
  function automatic void fence_begin(int index);
    tag_entry old;
    old = tags.entries[index];
    if (!old.valid) return;
    foreach (pending_events[old.slice][i]) begin
      expected_event due;
      due = pending_events[old.slice][i];
      if (due.value[3:0] != EV_DONE || due.value[31:21] != index[10:0] || due.conn != old.conn) continue;
      due.has_alternative = 1;
      memory.fence_open(due.range_addr, due.range_len);
    end
  endfunction

  // The TAG registers are shared, so concurrent users take turns
  bit tag_lock;

  task automatic tag_take();
    while (tag_lock) @(posedge core_clk);
    tag_lock = 1;
  endtask

  task automatic tag_write(int index, bit [63:0] addr, bit [31:0] len, int slice, int conn, bit valid = 1);
    int       polls;
    tag_entry old;
    tag_take();
    old = tags.entries[index];
    tag_command(index, addr, len, slice, conn, valid);
    tag_wait_idle(polls);
    tags.write(index, addr, len, slice, conn, valid);
    retire_entry(old);
    tag_lock = 0;
  endtask

  // The buffer of a replaced entry is closed to every slice, except where a valid entry still points
  function automatic void retire_entry(tag_entry old);
    if (!old.valid) return;
    memory.revoke(old.addr, old.addr + old.len);
    foreach (tags.entries[i])
      if (tags.entries[i].valid) memory.reinstate(tags.entries[i].addr, tags.entries[i].addr + tags.entries[i].len);
  endfunction

  task automatic tag_read_check(int index);
    bit [31:0] value;
    tag_entry  entry;
    int        polls;
    entry = tags.entries[index];
    tag_take();
    reg_write(REG_TAG_INDEX, index);
    reg_write(REG_TAG_CMD, 2);
    tag_wait_idle(polls);
    reg_expect(REG_TAG_ADDR_LO, '1, entry.addr[31:0], $sformatf("tag %0d address", index));
    reg_expect(REG_TAG_ADDR_HI, '1, entry.addr[63:32], $sformatf("tag %0d address", index));
    reg_expect(REG_TAG_LEN, '1, entry.len, $sformatf("tag %0d length", index));
    reg_expect(REG_TAG_OWNER, 32'h8000FF07, {entry.valid, 15'd0, entry.conn, 5'd0, entry.slice},
               $sformatf("tag %0d owner", index));
    tag_lock = 0;
  endtask

  task automatic ctx_wait_idle(int slice);
    bit [31:0] data;
    int        polls;
    polls = 0;
    do begin
      reg_read(window(slice, WIN_CTX_CMD), data);
      polls++;
      if (polls > 500) begin
        bench_error($sformatf("slice %0d context command busy for 500 reads", slice));
        return;
      end
    end while (data[0]);
  endtask

  task automatic ctx_open(int slice, int conn, bit [31:0] seq, bit protocol, bit header_digest, bit data_digest);
    reg_write(window(slice, WIN_CTX_CONN), conn);
    reg_write(window(slice, WIN_CTX_SEQ), seq);
    reg_write(window(slice, WIN_CTX_FLAGS), {29'd0, data_digest, header_digest, protocol});
    models[slice].open(conn, seq, protocol, header_digest, data_digest);
    collect_model(slice);
    reg_write(window(slice, WIN_CTX_CMD), 1);
    ctx_wait_idle(slice);
  endtask

  task automatic ctx_close(int slice, int conn);
    reg_write(window(slice, WIN_CTX_CONN), conn);
    models[slice].close(conn);
    collect_model(slice);
    reg_write(window(slice, WIN_CTX_CMD), 2);
    ctx_wait_idle(slice);
  endtask

  task automatic ctx_read(int slice, int conn, output bit [191:0] row, input int words = 6);
    bit [31:0] data;
    row = '0;
    reg_write(window(slice, WIN_CTX_CONN), conn);
    reg_write(window(slice, WIN_CTX_CMD), 3);
    ctx_wait_idle(slice);
    for (int i = 0; i < words; i++) begin
      reg_read(window(slice, WIN_CTX_READ0 + 4 * i), data);
      row[32*i +: 32] = data;
    end
  endtask

  // Context row against the model at a PDU boundary: expected sequence, open bit and flags
  task automatic ctx_check(int slice, int conn);
    bit [191:0] row;
    connection  state;
    ctx_read(slice, conn, row);
    state = models[slice].conns[conn];
    if (!state.open) begin
      if (row != '0) bench_error($sformatf("slice %0d conn %0d: closed context reads %h", slice, conn, row));
      return;
    end
    if (row[31:0] != state.expected || row[125:122] != {state.data_digest, state.header_digest, state.protocol, 1'b1})
      bench_error($sformatf("slice %0d conn %0d: context expected 0x%08h flags %b, model 0x%08h flags %b", slice, conn,
                            row[31:0], row[125:122], state.expected,
                            {state.data_digest, state.header_digest, state.protocol, 1'b1}));
    if (state.section == SEC_HEADER && state.header.size() == 0 && row[66:64] != 0)
      bench_error($sformatf("slice %0d conn %0d: context section %0d at a PDU start", slice, conn, row[66:64]));
  endtask

  // Main row against the model between two segments: expected sequence, section and bytes left, and the ring
  // slot and byte position of a control PDU. A row at the first data byte may still show the gap's code.
  task automatic expect_row(int slice, int conn, string rule);
    bit [191:0]      row;
    connection       state;
    bit [2:0]        section;
    longint unsigned left;
    bit [20:0]       place;
    bit              wrong;
    ctx_read(slice, conn, row, 4);
    state = models[slice].conns[conn];
    section = state.row_section();
    left = state.row_left();
    place = {12'(state.ring_index % (1 << models[slice].ring_log2)), 9'(state.ring_count)};
    wrong = row[31:0] != state.expected || row[88:67] != left[21:0];
    if (row[66:64] != section && !(state.section == SEC_DATA && state.passed == 0 && row[66:64] == section - 3'd1))
      wrong = 1;
    if (section == 3'd5 && row[110:89] != 22'(left[31:22])) wrong = 1;
    if ((section == 3'd3 || section == 3'd4) && row[109:89] != place) wrong = 1;
    if (wrong)
      bench_error($sformatf("%s: slice %0d conn %0d row reads exp=0x%08h sec=%0d left=%0d slot=%0d pos=%0d, expected exp=0x%08h sec=%0d left=%0d%s",
                            rule, slice, conn, row[31:0], row[66:64], row[88:67], row[109:98], row[97:89],
                            state.expected, section, left,
                            section == 3'd3 || section == 3'd4 ? $sformatf(" slot=%0d pos=%0d", place[20:9], place[8:0]) : ""));
  endtask

  task automatic ring_setup(int slice, bit [63:0] base, int log2);
    bit [31:0] prod;
    reg_write(window(slice, WIN_RING_LO), base[31:0]);
    reg_write(window(slice, WIN_RING_HI), base[63:32]);
    reg_write(window(slice, WIN_RING_LOG2), log2);
    reg_read(window(slice, WIN_RING_PROD), prod);
    models[slice].set_ring(base, log2);
    models[slice].ring_prod = prod[12:0];
    memory.ring_base[slice] = base;
    memory.ring_log2[slice] = log2;
    memory.ring_cons[slice] = prod[12:0];
    memory.ring_clear(slice);
    ring_read[slice] = prod[12:0];
    ring_done[slice].delete();
    ring_released[slice] = prod[12:0];
    reg_write(window(slice, WIN_RING_CONS), prod[12:0]);
    ring_cons_taken[slice] = prod[12:0];
  endtask

  // Host side of the control ring: entries are released some time after their events
  int  ring_release_min;
  int  ring_release_max;
  bit  ring_slice_hold [SLICES];

  task automatic ring_host();
    forever begin
      bit work;
      work = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (!ring_slice_hold[s] && ring_read[s] > ring_released[s]) begin
          bit [31:0] rdata;
          bit [1:0]  resp;
          bit        lost;
          core_wait(random.range(ring_release_min, ring_release_max));
          ring_released[s] = ring_read[s];
          memory.release_ring(s, ring_released[s]);
          // a write cut by a cfg reset is sent again
          do axi_access(1, window(s, WIN_RING_CONS), ring_released[s] % 8192, 4'hF, rdata, resp, lost);
          while (lost);
          ring_cons_taken[s] = ring_released[s];
          work = 1;
        end
      end
      if (!work) core_wait(8);
    end
  endtask

  // RESETS
  int  core_reset_low_cycles;
  int  cfg_reset_low_cycles;
  logic cfg_phase_before;
  int  rx_reset_low_cycles [SLICES];

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) core_reset_low_cycles++;
    else core_reset_low_cycles = 0;
    if (cfg_rst_n === 1'b0) cfg_reset_low_cycles++;
    else cfg_reset_low_cycles = 0;
    // cfg_clk stops at most 9 core cycles after the pin falls, one more for the pin's own edge
    if (core_armed && cfg_reset_low_cycles > 10 && cfg_phase !== 1'b0)
      bench_error("axi: cfg_phase not low while a cfg reset holds the divider");

    // a running cfg_clk rises on every other core edge
    if (core_armed && cfg_rst_n === 1'b1 && cfg_edges_after_reset > 0 && cfg_phase === cfg_phase_before)
      bench_error("axi: cfg_phase does not alternate while cfg_clk runs");
    cfg_phase_before = cfg_phase;
    // Outputs behind an active core reset. The edge that first samples the pin low counts as 1, so from edge
    // OUTPUTS_LOW_AFTER + 1 on no transfer may happen.
    if (core_reset_low_cycles > OUTPUTS_LOW_AFTER) begin
      if (ev_valid !== 1'b0) bench_error("ev: ev_valid not low during core reset");
      for (int s = 0; s < SLICES; s++)
        if (pl_valid[s] !== 1'b0) bench_error($sformatf("pl%0d: pl_valid not low during core reset", s));
    end
    if (core_rst_n === 1'b0 && core_reset_low_cycles > 0) begin
      if (ev_valid === 1'b1) ev_low_cycles = core_reset_low_cycles + 1;
      for (int s = 0; s < SLICES; s++) if (pl_valid[s] === 1'b1) pl_low_cycles[s] = core_reset_low_cycles + 1;
    end
  end

  // Time from core_rst_n falling to rx_ready low, for every slice, while a test watches it
  bit      core_fall_watch;
  realtime core_fall_time;
  realtime rx_low_time [SLICES];
  int      ev_low_cycles;
  int      pl_low_cycles [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_rx_reset_watch
    int core_low_rx_cycles = 0;
    always @(posedge rx_clk[s]) begin
      if (rx_rst_n[s] === 1'b0) rx_reset_low_cycles[s]++;
      else rx_reset_low_cycles[s] = 0;
      if (core_rst_n === 1'b0) core_low_rx_cycles++;
      else core_low_rx_cycles = 0;
      if ((rx_reset_low_cycles[s] > 3 || core_low_rx_cycles > 5) && rx_ready[s] !== 1'b0)
        bench_error($sformatf("rx%0d: rx_ready not low while a reset behind it is active", s));
      if (core_fall_watch && rx_ready[s] !== 1'b0 && $realtime - core_fall_time > real'(CORE_RESET_RX_PS) / 1000.0)
        bench_error($sformatf("rx%0d: rx_ready still high %0.3f ns after core_rst_n fell, bound %0.2f ns", s,
                              $realtime - core_fall_time, real'(CORE_RESET_RX_PS) / 1000.0));
      if (core_fall_watch && rx_ready[s] === 1'b1) rx_low_time[s] = $realtime - core_fall_time;
    end
  end

  task automatic wait_rx_ready(int slice, int max_cycles, output int cycles);
    cycles = 0;
    while (rx_ready[slice] !== 1'b1) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > max_cycles) begin
        bench_error($sformatf("rx%0d: rx_ready not back within %0d core cycles", slice, max_cycles));
        return;
      end
    end
  endtask

  task automatic wait_gate_open(int max_cycles, output int cycles);
    bit [31:0] status;
    cycles = 0;
    forever begin
      longint start;
      start = core_cycles;
      reg_read(REG_STATUS, status);
      cycles += int'(core_cycles - start);
      if (status[1] && !status[0]) break;
      if (cycles > max_cycles) begin
        bench_error($sformatf("gate_open not set within %0d core cycles (STATUS 0x%08h)", max_cycles, status));
        return;
      end
    end
  endtask

  // Core reset with the model, scoreboard and host state that it clears
  task automatic core_reset_begin();
    @(posedge core_clk);
    core_rst_n <= 0;
  endtask

  task automatic core_reset_end();
    @(posedge core_clk);
    core_rst_n <= 1;
  endtask

  function automatic void forget_everything();
    for (int s = 0; s < SLICES; s++) begin
      models[s].core_reset();
      pending_events[s].delete();
      pending_refusals[s].delete();
      modeled[s].delete();
      foreach (retries_due[s][c]) retries_due[s][c] = 0;
      retry_waiting[s].delete();
      retry_time[s].delete();
      retry_kept[s].delete();
      ring_read[s] = 0;
      ring_done[s].delete();
      ring_released[s] = 0;
    end
    tags.clear();
    memory = new();
  endfunction

  task automatic core_reset_pulse(int cycles, output int open_cycles);
    core_reset_begin();
    core_wait(cycles - 1);
    forget_everything();
    core_reset_end();
    wait_gate_open(OPEN_AFTER_RESET + 400, open_cycles);
  endtask

  task automatic power_on();
    core_rst_n = 0;
    cfg_rst_n = 0;
    core_armed = 0;
    for (int s = 0; s < SLICES; s++) begin
      rx_rst_n[s] = 0;
      rx_armed[s] = 0;
      rx_valid[s] = 0;
      rx_data[s] = '0;
      rx_first[s] = 0;
      rx_last[s] = 0;
      rx_bytes[s] = 0;
      rx_conn[s] = 0;
      rx_seq[s] = 0;
      pl_ready[s] = 0;
    end
    ev_ready = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_rready = 0;
    core_wait(8);
    core_armed = 1;
    core_wait(40);
    cfg_rst_n = 1;
    for (int s = 0; s < SLICES; s++) rx_rst_n[s] = 1;
    core_wait(4);
    for (int s = 0; s < SLICES; s++) rx_armed[s] = 1;
    core_rst_n = 1;
    begin
      int cycles;
      wait_gate_open(OPEN_AFTER_RESET + 400, cycles);
      for (int s = 0; s < SLICES; s++) wait_rx_ready(s, 400, cycles);
    end
  endtask

  // QUIET POINTS
  function automatic bit slice_quiet(int slice);
    return rx_queue[slice].size() == 0 && rx_current[slice] == null && pending_count(slice) == 0 &&
           memory.missing_slice(slice) == 0;
  endfunction

  function automatic bit all_quiet();
    for (int s = 0; s < SLICES; s++) if (!slice_quiet(s)) return 0;
    return memory.missing_bytes() == 0;
  endfunction

  task automatic wait_quiet(int max_cycles, string where);
    int waited;
    waited = 0;
    while (!all_quiet()) begin
      core_wait(16);
      waited += 16;
      if (waited > max_cycles) begin
        report_missing(where);
        return;
      end
    end
  endtask

  task automatic wait_slice_quiet(int slice, int max_cycles, string where);
    int waited;
    waited = 0;
    while (!slice_quiet(slice)) begin
      core_wait(8);
      waited += 8;
      if (waited > max_cycles) begin
        report_missing(where, slice);
        return;
      end
    end
  endtask

  // Events and refusals only, for a slice whose ring holds a control PDU that waits for its next segment
  task automatic wait_slice_events(int slice, int max_cycles, string where);
    int waited;
    waited = 0;
    while (rx_queue[slice].size() > 0 || rx_current[slice] != null || pending_count(slice) > 0) begin
      core_wait(8);
      waited += 8;
      if (waited > max_cycles) begin
        bench_error($sformatf("%s: slice %0d still waits for %0d events or refusals", where, slice,
                              pending_count(slice)));
        return;
      end
    end
  endtask

  // After a case has failed, its slice starts over: every open connection is closed, the ring is released, and
  // what was due and the counters are no longer judged, so that later cases on the slice are judged afresh.
  task automatic slice_over(int slice, string where);
    report_missing(where, slice);
    ignore_slice[slice] = 1;
    retry_delay[slice] = 0;
    retry_waiting[slice].delete();
    retry_time[slice].delete();
    retry_kept[slice].delete();
    rx_queue[slice].delete();
    for (int i = 0; i < 2000 && rx_current[slice] != null; i++) rx_edge(slice);
    for (int c = 0; c < 256; c++) if (models[slice].conns[c].open) ctx_close(slice, c);
    core_wait(200);
    pending_events[slice].delete();
    pending_refusals[slice].delete();
    modeled[slice].delete();
    foreach (retries_due[slice][c]) retries_due[slice][c] = 0;
    memory.forget_slice(slice);
    counter_skip[slice] = 8'hFF;
    ignore_slice[slice] = 0;
    ring_setup(slice, memory.ring_base[slice], memory.ring_log2[slice]);
  endtask

  function automatic void report_missing(string where, int only = -1);
    int shown;
    shown = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (only >= 0 && s != only) continue;
      if (rx_queue[s].size() > 0 || rx_current[s] != null)
        bench_error($sformatf("%s: rx%0d still holds %0d beats (rx_valid %b rx_ready %b)", where, s, queued_beats(s),
                              rx_valid[s], rx_ready[s]));
      foreach (pending_events[s][i]) begin
        if (pending_events[s][i].optional_event) continue;
        if (shown < 12)
          bench_error($sformatf("%s: missing event (%s) %s", where, pending_events[s][i].note,
                                event_text(pending_events[s][i].value)));
        shown++;
      end
      foreach (pending_refusals[s][i]) begin
        if (shown < 12)
          bench_error($sformatf("%s: missing refusal rx%0d conn %0d seq 0x%08h len %0d", where, s,
                                pending_refusals[s][i].conn, pending_refusals[s][i].seq, pending_refusals[s][i].len));
        shown++;
      end
    end
    if ((only < 0 ? memory.missing_bytes() : memory.missing_slice(only)) > 0) begin
      int listed;
      listed = 0;
      bench_error($sformatf("%s: %0d expected host bytes never written", where,
                            only < 0 ? memory.missing_bytes() : memory.missing_slice(only)));
      foreach (memory.cells[addr]) begin
        if (memory.cells[addr][9] && !memory.cells[addr][8] && (only < 0 || memory.cells[addr][20:18] == only)) begin
          if (listed < 4)
            bench_error($sformatf("%s: host byte 0x%016h (slice %0d conn %0d) not written", where, addr,
                                  memory.cells[addr][20:18], memory.cells[addr][17:10]));
          listed++;
        end
      end
    end
  endfunction

  // COUNTERS
  bit [7:0] counter_skip [SLICES];

  task automatic check_counters(int slice);
    string names[8];
    names = '{"CNT_DONE", "CNT_HDR_DIGEST", "CNT_DATA_DIGEST", "CNT_RESERVED", "CNT_CLOSED_DROP", "CNT_NOT_PLACED",
              "CNT_ABORTED", "CNT_CTRL"};
    for (int i = 0; i < 8; i++) begin
      bit [31:0] value;
      if (counter_skip[slice][i]) continue;
      reg_read(window(slice, WIN_COUNTERS + 4 * i), value);
      if (value != models[slice].counts[i])
        bench_error($sformatf("slice %0d %s reads %0d, expected %0d", slice, names[i], value, models[slice].counts[i]));
    end
  endtask

  task automatic check_ring_prod(int slice);
    reg_expect(window(slice, WIN_RING_PROD), 32'h1FFF, models[slice].ring_prod % 8192,
               $sformatf("slice %0d RING_PROD", slice));
  endtask

  // END OF A RUN
  task automatic finish_run();
    wait_quiet(8000, "end of run");
    for (int s = 0; s < SLICES; s++) begin
      if (ignore_slice[s]) continue;
      check_counters(s);
      check_ring_prod(s);
      memory.judge_unreported(s);
    end
    foreach (memory.messages[i]) if (i < 30) $display("BENCH ERROR memory: %s", memory.messages[i]);
    begin
      int full_ring;
      int follow;
      int cut;
      full_ring = 0;
      follow = 0;
      cut = 0;
      for (int s = 0; s < SLICES; s++) begin
        full_ring += ring_full_refusals[s];
        follow += ring_follow_refusals[s];
        cut += cut_events[s];
      end
      $display("SUMMARY test %s: %0d events (%0d of cut control PDUs), %0d refusals (%0d for a full ring, %0d behind them), %0d host bytes written, %0d rewritten, %0d notes, %0.1f us",
               test_name, events_seen, cut, refusals_seen, full_ring, follow, memory.writes, memory.rewrites, notes,
               $realtime / 1000.0);
    end
    if (errors == 0 && memory.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d bench errors, %0d memory errors", errors, memory.errors);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    watchdog_ps = 64'd200_000_000;
    forever begin
      #1000;
      if (longint'($realtime * 1000.0) > watchdog_ps) begin
        $display("BENCH FAIL watchdog at %0.1f ns in test %s", $realtime, test_name);
        $finish;
      end
    end
  end

  // TRAFFIC ENGINE
  // Each slice takes segments from its connections in turn and keeps the rx port supplied.
  bit traffic_on [SLICES];
  int traffic_depth [SLICES];

  task automatic traffic_slice(int slice);
    int turn;
    turn = 0;
    forever begin
      rx_edge(slice);
      while (retry_waiting[slice].size() > 0 && core_cycles >= retry_time[slice][0]) begin
        send(retry_waiting[slice].pop_front());
        void'(retry_time[slice].pop_front());
      end
      if (!traffic_on[slice]) continue;
      if (queued_beats(slice) >= traffic_depth[slice]) continue;
      for (int k = 0; k < streams[slice].size(); k++) begin
        conn_stream  stream;
        segment_item item;
        stream = streams[slice][(turn + k) % streams[slice].size()];
        item = stream.next_segment();
        if (item != null) begin
          send(item);
          turn = (turn + k + 1) % streams[slice].size();
          break;
        end
      end
    end
  endtask

  bit bench_started = 0;

  for (genvar s = 0; s < SLICES; s++) begin : g_traffic
    initial begin
      while (!bench_started) @(posedge core_clk);
      traffic_slice(s);
    end
  end

  function automatic bit streams_finished(int slice);
    foreach (streams[slice][i]) if (!streams[slice][i].finished()) return 0;
    return 1;
  endfunction

  // Opens a connection with its tags and adds its stream to the slice
  bit [63:0] next_buffer;
  int        next_tag;

  task automatic add_connection(int slice, int conn, bit protocol, bit header_digest, bit data_digest,
                                stream_config cfg, int tag_count, longint unsigned buffer_len,
                                int commands);
    connection_setup setup;
    conn_stream      stream;
    setup = new();
    setup.slice = slice;
    setup.conn = conn;
    setup.protocol = protocol;
    setup.header_digest = header_digest;
    setup.data_digest = data_digest;
    setup.initial_seq = random.chance(20) ? 32'hFFFFFFFF - random.range(0, 3000) : random.next();
    ctx_open(slice, conn, setup.initial_seq, protocol, header_digest, data_digest);
    stream = new(setup, cfg, random.next64());
    for (int t = 0; t < tag_count; t++) begin
      bit [63:0] base;
      base = next_buffer + random.range(0, 63);
      next_buffer += buffer_len + 64'h1000;
      tag_write(next_tag, base, buffer_len, slice, conn);
      stream.add_tag(next_tag, base, buffer_len);
      next_tag = (next_tag + 1) % 2048;
    end
    stream.commands_left = commands;
    streams[slice].push_back(stream);
  endtask


  // MAIN
  function automatic bit [63:0] name_seed(string name);
    bit [63:0] value;
    value = 64'hCBF29CE484222325;
    for (int i = 0; i < name.len(); i++) value = (value ^ name[i]) * 64'h100000001B3;
    return value;
  endfunction

  initial begin : main
    errors = 0;
    notes = 0;
    core_cycles = 0;
    segment_ids = 0;
    refusals_seen = 0;
    events_seen = 0;
    ignored_events = 0;
    ignored_writes = 0;
    axi_tickets = 0;
    axi_completed = 0;
    axi_active = 0;
    hammer_on = 0;
    hammer_commands = 0;
    hammer_worst = 0;
    hammer_total = 0;
    tag_lock = 0;
    ev_ready_percent = 100;
    ev_ready_hold = 0;
    ev_was_stalled = 0;
    ring_release_min = 4;
    ring_release_max = 40;
    aligned_control_rate = 0;
    next_buffer = 64'h0000_0100_0000_0000;
    core_reset_low_cycles = 0;
    cfg_reset_low_cycles = 0;
    cfg_edges_after_reset = 0;
    core_fall_watch = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    trace = $test$plusargs("trace");
    random = new(name_seed(test_name));
    tags = new();
    memory = new();
    for (int s = 0; s < SLICES; s++) begin
      models[s] = new(s, tags);
      rx_current[s] = null;
      rx_beat[s] = 0;
      rx_gap_percent[s] = 0;
      rx_modeling[s] = 1;
      rx_offered[s] = 0;
      rx_accepted[s] = 0;
      rx_counting[s] = 0;
      rx_segments_in[s] = 0;
      rx_mark_time[s] = 0;
      rx_mark_pl_busy[s] = 0;
      rx_full_cycles[s] = 0;
      pl_ready_percent[s] = 100;
      pl_ready_hold[s] = 0;
      pl_writes[s] = 0;
      pl_was_stalled[s] = 0;
      pl_last_time[s] = 0;
      latency_armed[s] = 0;
      watch_low[s] = 0;
      watch_high[s] = 0;
      watch_count[s] = 0;
      watch_last_time[s] = 0;
      ignore_slice[s] = 0;
      ring_read[s] = 0;
      ring_released[s] = 0;
      ring_slice_hold[s] = 0;
      busy_on[s] = 0;
      busy_running[s] = 0;
      counter_skip[s] = 8'h40;
      traffic_on[s] = 0;
      traffic_depth[s] = 4;
      rx_reset_low_cycles[s] = 0;
      retry_delay[s] = 0;
      rx_last_id[s] = -1;
      rx_done_time[s] = 0;
      refusal_time[s] = 0;
      refusal_count[s] = 0;
      slice_events[s] = 0;
      cut_events[s] = 0;
      ev_logging[s] = 0;
    end

    power_on();
    fork
      ring_host();
    join_none
    bench_started = 1;

    $display("TEST %s: period %0d ps", test_name, period_ps);
    case (test_name)
      "core_reset", "resets_random", "cfg_reset": watchdog_ps = 64'd120_000_000;
      "workload", "tags", "order":                watchdog_ps = 64'd80_000_000;
      "pool":                                     watchdog_ps = 64'd100_000_000;
      default:                                    watchdog_ps = 64'd60_000_000;
    endcase
    case (test_name)
      "basic":         test_basic();
      "errors":        test_errors();
      "ooo":           test_ooo();
      "pool":          test_pool();
      "latency":       test_latency();
      "order":         test_order();
      "tags":          test_tags();
      "rx_reset":      test_rx_reset();
      "core_reset":    test_core_reset();
      "cfg_reset":     test_cfg_reset();
      "resets_random": test_resets_random();
      "workload":      test_workload();
      "tag_fence_relay": begin
        setup_rings(4);
        next_tag = 1400;
        for (int s = 0; s < 4; s++) tag_fence_relay(s, 2 + s % 2);
      end
      "event_rate_small_control": begin
        setup_rings(4);
        event_rate_small_control();
      end
      "ooo_refused_speculative": begin
        setup_rings(4);
        next_tag = 100;
        ooo_refused_speculative(1);
        ooo_refused_speculative(6);
      end
      "reset_min_core": begin
        setup_rings(3);
        next_tag = 1600;
        reset_min_core();
      end
      "reset_min_cfg": begin
        setup_rings(4);
        reset_min_cfg();
      end
      "reset_min_rx": begin
        setup_rings(4);
        next_tag = 1500;
        for (int s = 0; s < SLICES; s++) reset_min_rx(s);
      end
      default: begin
        bench_error($sformatf("unknown test '%s'", test_name));
      end
    endcase
    finish_run();
  end

  // COMMON SET-UP

  task automatic setup_rings(int log2);
    for (int s = 0; s < SLICES; s++) ring_setup(s, 64'h0000_A000_0000_0000 + 64'h10_0000 * s + 64'h100 * random.range(0, 15),
                                               log2);
  endtask

  function automatic stream_config plain_config();
    stream_config cfg;
    cfg = new();
    return cfg;
  endfunction

  task automatic run_streams(int max_cycles, string where);
    int     waited;
    int     still;
    longint taken;
    for (int s = 0; s < SLICES; s++) traffic_on[s] = 1;
    waited = 0;
    still = 0;
    taken = 0;
    forever begin
      bit     done;
      longint now_taken;
      done = 1;
      now_taken = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (!streams_finished(s)) done = 0;
        now_taken += rx_segments_in[s];
      end
      if (done) break;
      core_wait(64);
      waited += 64;
      // a stream that never moves again is waiting for bytes that the slice refused without reason
      still = now_taken == taken ? still + 64 : 0;
      taken = now_taken;
      if (still > 6000) begin
        bench_error($sformatf("%s: no segment taken for 6000 cycles", where));
        break;
      end
      if (waited > max_cycles) begin
        bench_error($sformatf("%s: streams not finished within %0d cycles", where, max_cycles));
        break;
      end
    end
    wait_quiet(8000, where);
  endtask

  task automatic close_all(string where);
    for (int s = 0; s < SLICES; s++) begin
      foreach (streams[s][i]) ctx_close(s, streams[s][i].setup.conn);
    end
    wait_quiet(4000, where);
  endtask

  // REGISTER RULES
  // Byte strobes, unmapped and read-only addresses, and the slice window's own rules, from reset values.
  task automatic check_register_rules();
    // strobes are honoured on global registers
    reg_write(REG_TAG_ADDR_LO, 32'h1122_3344);
    reg_write(REG_TAG_ADDR_LO, 32'hAABB_CCDD, RESP_OKAY, 4'h5);
    reg_expect(REG_TAG_ADDR_LO, '1, 32'h11BB_33DD, "TAG_ADDR_LO after a write of lanes 0 and 2");
    reg_write(REG_TAG_ADDR_HI, 32'h5566_7788);
    reg_write(REG_TAG_ADDR_HI, 32'hAABB_CCDD, RESP_OKAY, 4'hA);
    reg_expect(REG_TAG_ADDR_HI, '1, 32'hAA66_CC88, "TAG_ADDR_HI after a write of lanes 1 and 3");
    reg_write(REG_TAG_LEN, 32'h0102_0304);
    reg_write(REG_TAG_LEN, 32'hF0E0_D0C0, RESP_OKAY, 4'hC);
    reg_expect(REG_TAG_LEN, '1, 32'hF0E0_0304, "TAG_LEN after a write of lanes 2 and 3");
    reg_write(REG_TAG_INDEX, 32'h0000_0123);
    reg_write(REG_TAG_INDEX, 32'h0000_06FF, RESP_OKAY, 4'h2);
    reg_expect(REG_TAG_INDEX, '1, 32'h0000_0623, "TAG_INDEX after a write of lane 1");
    reg_write(REG_TAG_INDEX, 32'hFFFF_F8AB, RESP_OKAY, 4'h1);
    reg_expect(REG_TAG_INDEX, '1, 32'h0000_06AB, "TAG_INDEX after a write of lane 0");
    reg_write(REG_TAG_OWNER, 32'h8000_2A05);
    reg_write(REG_TAG_OWNER, 32'h0000_FF07, RESP_OKAY, 4'h2);
    reg_expect(REG_TAG_OWNER, 32'h8000_FF07, 32'h8000_FF05, "TAG_OWNER after a write of lane 1");
    reg_write(REG_TAG_OWNER, 32'h0000_0003, RESP_OKAY, 4'h9);
    reg_expect(REG_TAG_OWNER, 32'h8000_FF07, 32'h0000_FF03, "TAG_OWNER after a write of lanes 0 and 3");

    // read-only, unlisted and high addresses
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, '1, 32'h5044_5531, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h7, 32'h2, "STATUS after a write");
    reg_write(32'h0000_0008, 32'hFFFF_FFFF);
    reg_expect(32'h0000_0008, '1, 0, "unlisted global address");
    reg_expect(32'h0000_0FFC, '1, 0, "unlisted global address");
    reg_write(32'h0000_2010, 32'h0000_0555);
    reg_expect(REG_TAG_INDEX, '1, 32'h0000_06AB, "TAG_INDEX after a write with address bit 13 set");
    reg_expect(32'h0000_2010, '1, 0, "address with bit 13 set");
    reg_expect(32'h8000_1048, '1, 0, "address with bit 31 set");

    // tag commands of other values are ignored, so entry TAG_INDEX keeps its swept value
    reg_write(REG_TAG_CMD, 3);
    reg_write(REG_TAG_CMD, 0);
    reg_write(REG_TAG_CMD, 32'h101);
    reg_expect(REG_STATUS, 32'h7, 32'h2, "STATUS after tag commands of unlisted values");
    begin
      int polls;
      reg_write(REG_TAG_CMD, 2);
      tag_wait_idle(polls);
    end
    reg_expect(REG_TAG_ADDR_LO, '1, 0, "TAG_ADDR_LO of an entry that no command wrote");
    reg_expect(REG_TAG_OWNER, '1, 0, "TAG_OWNER of an entry that no command wrote");

    // slice window rules
    for (int s = 0; s < SLICES; s++) begin
      reg_expect(window(s, WIN_RING_LOG2), '1, 1, "RING_SLOTS_LOG2 reset value");
      reg_expect(window(s, WIN_RING_LO), '1, 0, "RING_BASE_LO reset value");
      reg_expect(window(s, WIN_RING_HI), '1, 0, "RING_BASE_HI reset value");
      reg_expect(window(s, WIN_RING_CONS), '1, 0, "RING_CONS reset value");
      reg_expect(window(s, WIN_CTX_CONN), '1, 0, "CTX_CONN reset value");
      reg_expect(window(s, WIN_CTX_SEQ), '1, 0, "CTX_SEQ reset value");
      reg_expect(window(s, WIN_CTX_FLAGS), '1, 0, "CTX_FLAGS reset value");
      reg_write(window(s, WIN_RING_LOG2), 0);
      reg_expect(window(s, WIN_RING_LOG2), 32'hF, 1, "RING_SLOTS_LOG2 after a write of 0");
      reg_write(window(s, WIN_RING_LOG2), 13 + s % 3);
      reg_expect(window(s, WIN_RING_LOG2), 32'hF, 12, "RING_SLOTS_LOG2 after a write above 12");
      reg_write(window(s, WIN_RING_LO), 32'hFFFF_FFFF);
      reg_expect(window(s, WIN_RING_LO), '1, 32'hFFFF_FF00, "RING_BASE_LO low byte");
      reg_write(window(s, WIN_CTX_SEQ), 32'h0BAD_F00D);
      reg_write(window(s, WIN_CTX_SEQ), 32'h1111_1111, RESP_SLVERR, 4'h7);
      reg_expect(window(s, WIN_CTX_SEQ), '1, 32'h0BAD_F00D, "CTX_SEQ after a window write with partial strobes");
      reg_write(window(s, WIN_RING_PROD), 32'h0000_0777);
      reg_expect(window(s, WIN_RING_PROD), '1, 0, "RING_PROD after a write");
      reg_write(window(s, WIN_COUNTERS + 4 * s), 32'hFFFF_FFFF);
      reg_expect(window(s, WIN_COUNTERS + 4 * s), '1, 0, "counter after a write");
      reg_expect(window(s, 8'h60), '1, 0, "unlisted window offset");

      // a context command of another value is ignored, so connection 0 stays closed
      reg_write(window(s, WIN_CTX_CMD), s % 2 == 0 ? 0 : 4 + s / 2);
      reg_expect(window(s, WIN_CTX_CMD), 32'h1, 0, "CTX_CMD after a command of an unlisted value");
      ctx_check(s, 0);
    end
  endtask

  // TEST: BASIC
  task automatic test_basic();
    stream_config mixed;
    stream_config short_pdus;
    check_register_rules();
    setup_rings(4);
    mixed = plain_config();
    mixed.percent_control = 40;
    mixed.command_min = 200;
    mixed.command_max = 3000;
    mixed.data_max = 1024;
    mixed.segment_max = 700;
    mixed.percent_bad_data = 5;
    mixed.percent_swap = 10;
    short_pdus = plain_config();
    short_pdus.percent_control = 60;
    short_pdus.command_min = 16;
    short_pdus.command_max = 300;
    short_pdus.data_min = 1;
    short_pdus.data_max = 40;
    short_pdus.segment_min = 200;
    short_pdus.segment_max = 1500;
    short_pdus.percent_bad_data = 10;
    next_tag = 2048 - 5 * SLICES;
    for (int s = 0; s < SLICES; s++) begin
      pl_ready_percent[s] = 85;
      rx_gap_percent[s] = 20;
      add_connection(s, s == 0 ? 0 : random.range(1, 80), 0, s % 2, s % 4 < 2, mixed, 2, 64'h10_0000, 2);
      add_connection(s, s == 1 ? 255 : random.range(81, 160), 1, s % 4 < 2, s % 2, mixed, 2, 64'h10_0000, 2);
      add_connection(s, random.range(161, 254), random.range(0, 1), 1, 1, short_pdus, 1, 64'h1_0000, 4);
    end
    ev_ready_percent = 80;
    run_streams(400000, "basic traffic");
    for (int s = 0; s < SLICES; s++) foreach (streams[s][i]) ctx_check(s, streams[s][i].setup.conn);
    close_all("basic close");
    ctx_check(0, streams[0][0].setup.conn);
  endtask


  // DIRECTED HELPERS
  task automatic open_directed(int slice, int conn, bit protocol, bit header_digest, bit data_digest,
                               output directed_conn handle);
    bit [31:0] seq;
    seq = random.chance(25) ? 32'hFFFFFFFF - random.range(0, 400) : random.next();
    ctx_open(slice, conn, seq, protocol, header_digest, data_digest);
    handle = new(slice, conn, protocol, header_digest, data_digest, seq, random);
  endtask

  task automatic buffer_tag(int slice, int conn, longint unsigned len, output int tag, output bit [63:0] base);
    tag = next_tag;
    next_tag = (next_tag + 1) % 2048;
    base = next_buffer + random.range(0, 31);
    next_buffer += (len + 64'h2000) & ~64'hFFF;
    tag_write(tag, base, len, slice, conn);
  endtask

  // Sends the rest of a directed stream in segments of the given size
  task automatic send_rest(directed_conn handle, int size);
    while (handle.left() > 0) send(handle.take(size));
  endtask

  // Event of the given type that matches on type, slice and connection
  function automatic void expect_event_of(int slice, int conn, bit [3:0] kind, bit optional_event, string note);
    expected_event entry;
    bit [127:0]    word;
    word = event_word(kind, slice, conn, 0, 0, 0, 0, 0, 0, 0);
    entry = new(word, kind == EV_CLOSED ? '1 : 128'h7FFF, slice, conn);
    entry.optional_event = optional_event;
    entry.note = note;
    entry.segment = segment_ids;
    pending_events[slice].push_back(entry);
  endfunction

  // An aborted segment's event, whose length field counts the bytes taken before the abort. The callers
  // pause the port and wait long enough for the slice to take every accepted beat, or leave the count open.
  function automatic void expect_aborted(int slice, int conn, bit protocol, bit [31:0] seq, bit optional_event,
                                         segment_item item = null);
    expected_event entry;
    bit [127:0]    word;
    int            taken;
    taken = 0;
    if (item != null) taken = item.beats_accepted * 32;
    if (item != null && taken > item.bytes.size()) taken = item.bytes.size();
    word = event_word(EV_ABORTED, slice, conn, 0, 0, protocol, 0, taken, seq, 0);
    entry = new(word, '1, slice, conn);
    if (item == null) entry.mask[63:32] = '0;
    entry.optional_event = optional_event;
    entry.note = "abort";
    entry.segment = segment_ids;
    pending_events[slice].push_back(entry);
  endfunction

  // TEST: ERRORS
  task automatic errors_header_digest(int slice, bit protocol);
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    int           first;
    int           split;
    open_directed(slice, 10, protocol, 1, 1, c);
    buffer_tag(slice, 10, 64'h1_0000, tag, base);

    // failure inside a segment: the PDU before is placed, nothing after it
    void'(c.data_pdu(tag, 0, 100));
    void'(c.data_pdu(tag, 100, 50, 1));
    void'(c.data_pdu(tag, 150, 60));
    send(c.take(c.left()));
    wait_slice_quiet(slice, 3000, "header digest");

    // later segments of the closed connection are dropped
    void'(c.data_pdu(tag, 210, 30));
    send(c.take(c.left()));
    void'(c.control_pdu(protocol ? 8'h21 : 8'h05, 0));
    send(c.take(c.left()));
    wait_slice_quiet(slice, 3000, "closed drop");

    // a split header whose digest fails frees its slot and closes again
    open_directed(slice, 10, protocol, 1, 0, c);
    buffer_tag(slice, 10, 64'h1_0000, tag, base);
    void'(c.data_pdu(tag, 0, 40));
    first = c.data_pdu(tag, 40, 64, 1);
    split = first + random.range(3, 20);
    send(c.take(split));
    send(c.take(c.left()));
    wait_slice_quiet(slice, 3000, "split header digest");

    // the host opens it again and traffic goes on
    open_directed(slice, 10, protocol, 1, 1, c);
    buffer_tag(slice, 10, 64'h1_0000, tag, base);
    void'(c.data_pdu(tag, 0, 300));
    void'(c.control_pdu(protocol ? 8'h21 : 8'h05, 0));
    send_rest(c, 97);
    wait_slice_quiet(slice, 3000, "reopened");

    // a control PDU's header digest fails in the same way, and the slice goes on with other connections
    void'(c.control_pdu(protocol ? 8'h21 : 8'h05, 16, 1));
    void'(c.data_pdu(tag, 300, 30));
    send(c.take(c.left()));
    open_directed(slice, 11, protocol, 0, 0, c);
    buffer_tag(slice, 11, 64'h1000, tag, base);
    void'(c.data_pdu(tag, 0, 30));
    void'(c.control_pdu(protocol ? 8'h21 : 8'h05, 0));
    send(c.take(c.left()));
    wait_slice_quiet(slice, 3000, "control header digest");
  endtask

  task automatic errors_data_digest(int slice);
    directed_conn nvme;
    directed_conn iscsi;
    int           tag;
    int           tag2;
    bit [63:0]    base;
    open_directed(slice, 3, 0, 0, 1, nvme);
    open_directed(slice, 4, 1, 1, 1, iscsi);
    buffer_tag(slice, 3, 64'h1_0000, tag, base);
    buffer_tag(slice, 4, 64'h1_0000, tag2, base);
    void'(nvme.data_pdu(tag, 0, 200, 0, 1));
    void'(nvme.data_pdu(tag, 200, 33, 0, 0));
    void'(nvme.control_pdu(8'h03, 40, 0, 1));
    void'(iscsi.data_pdu(tag2, 0, 201, 0, 1));
    void'(iscsi.data_pdu(tag2, 201, 2, 0, 1));
    void'(iscsi.control_pdu(8'h20, 17, 0, 1));
    void'(iscsi.data_pdu(tag2, 203, 64, 0, 0));
    send_rest(nvme, 150);
    send_rest(iscsi, 61);
    wait_slice_quiet(slice, 3000, "data digest");
  endtask

  task automatic errors_reserved(int slice);
    directed_conn nvme;
    directed_conn iscsi;
    directed_conn wide;
    int           tag;
    int           tag2;
    int           tag3;
    bit [63:0]    base;
    open_directed(slice, 30, 0, 1, 1, nvme);
    open_directed(slice, 31, 1, 1, 1, iscsi);
    open_directed(slice, 32, 0, 0, 0, wide);
    buffer_tag(slice, 30, 64'h1_0000, tag, base);
    buffer_tag(slice, 31, 64'h1_0000, tag2, base);
    buffer_tag(slice, 32, 64'h1_0000, tag3, base);
    void'(nvme.data_pdu(tag, 0, 64));
    void'(nvme.raw_pdu(8'h0B, 24, 37));
    void'(nvme.data_pdu(tag, 64, 64));
    void'(nvme.raw_pdu(8'h0C, 8, 0));
    void'(nvme.raw_pdu(8'h00, 24, 5));
    void'(nvme.data_pdu(tag, 128, 64));
    void'(iscsi.data_pdu(tag2, 0, 64));
    void'(iscsi.raw_pdu(8'h23, 0, 21));
    void'(iscsi.data_pdu(tag2, 64, 64, 0, 0, 1));
    void'(iscsi.raw_pdu(8'h3C, 1, 0));
    void'(iscsi.raw_pdu(8'h25, 3, 8));
    void'(iscsi.data_pdu(tag2, 128, 64, 0, 0, 2));
    // a header longer than a pool slot, with header digest off
    void'(wide.data_pdu(tag3, 0, 16));
    void'(wide.raw_pdu(8'h01, 128, 0));
    void'(wide.data_pdu(tag3, 16, 16));
    send_rest(nvme, 500);
    send_rest(iscsi, 77);
    send(wide.take(wide.left()));
    wait_slice_quiet(slice, 3000, "reserved opcodes");
  endtask

  // Headers that their length fields cannot frame are skipped whole without a digest check
  function automatic byte_queue_t unframed_nvme(bit [7:0] kind, int header_len, int pdo, int plen);
    byte_queue_t bytes;
    bytes = pdu_builder::fill(random, plen);
    bytes[0] = kind;
    bytes[2] = header_len[7:0];
    bytes[3] = pdo[7:0];
    pdu_builder::put_le32(bytes, 4, plen);
    return bytes;
  endfunction

  function automatic byte_queue_t unframed_iscsi(int ahs_words, int data_len, bit header_digest, bit data_digest);
    byte_queue_t bytes;
    int          total;
    total = 48 + 4 * ahs_words + (header_digest ? 4 : 0) + data_len + (4 - data_len % 4) % 4 +
            (data_digest && data_len > 0 ? 4 : 0);
    bytes = pdu_builder::fill(random, total);
    bytes[0] = 8'h25;
    bytes[4] = ahs_words[7:0];
    bytes[5] = data_len[23:16];
    bytes[6] = data_len[15:8];
    bytes[7] = data_len[7:0];
    return bytes;
  endfunction

  task automatic errors_framing(int slice);
    directed_conn nvme;
    directed_conn iscsi;
    int           tag;
    int           tag2;
    int           start;
    bit [63:0]    base;
    open_directed(slice, 33, 0, 1, 1, nvme);
    open_directed(slice, 34, 1, 1, 1, iscsi);
    buffer_tag(slice, 33, 64'h1_0000, tag, base);
    buffer_tag(slice, 34, 64'h1_0000, tag2, base);

    // NVMe/TCP: header length out of range, PLEN short of the header, PDO inside the header or past the data
    void'(nvme.data_pdu(tag, 0, 40));
    void'(nvme.add(unframed_nvme(8'h07, 4, 40, 48)));
    void'(nvme.data_pdu(tag, 40, 40));
    void'(nvme.add(unframed_nvme(8'h05, 64, 0, 100)));
    void'(nvme.data_pdu(tag, 80, 40));
    void'(nvme.add(unframed_nvme(8'h05, 24, 0, 20)));
    void'(nvme.data_pdu(tag, 120, 40));
    void'(nvme.add(unframed_nvme(8'h07, 24, 20, 60)));
    void'(nvme.data_pdu(tag, 160, 40));
    void'(nvme.add(unframed_nvme(8'h07, 24, 56, 60)));
    void'(nvme.control_pdu(8'h05, 0));

    // handled types with HLEN other than 24 are reserved
    void'(nvme.raw_pdu(8'h07, 28, 20));
    void'(nvme.data_pdu(tag, 200, 40));
    void'(nvme.raw_pdu(8'h05, 32, 0));
    void'(nvme.data_pdu(tag, 240, 40));

    // iSCSI: additional header above 2 words, and opcodes with the two upper bits set
    void'(iscsi.data_pdu(tag2, 0, 40));
    void'(iscsi.add(unframed_iscsi(3, 10, 1, 1)));
    void'(iscsi.data_pdu(tag2, 40, 40));
    void'(iscsi.add(unframed_iscsi(200, 0, 1, 1)));
    void'(iscsi.add(pdu_builder::iscsi(random, 8'h65, 0, 1, 1, pdu_builder::fill(random, 30), tag2, 80, 0, 0)));
    void'(iscsi.add(pdu_builder::iscsi(random, 8'hE1, 0, 1, 1, pdu_builder::fill(random, 12), 0, 0, 0, 0)));
    void'(iscsi.data_pdu(tag2, 110, 40));
    send_rest(iscsi, 45);
    wait_slice_quiet(slice, 3000, "iSCSI framing");
    send_rest(nvme, 37);
    wait_slice_quiet(slice, 3000, "NVMe/TCP framing");

    // a control PDU with padding before its data, cut inside the padding
    start = nvme.add(pdu_builder::nvme(random, 8'h03, 24, 1, 1, pdu_builder::fill(random, 20), 8, 16'(random.next()), 0,
                                       0, 0));
    send(nvme.take(start + 32 - nvme.sent));
    send(nvme.take(nvme.left()));
    wait_slice_quiet(slice, 3000, "control PDU cut in its padding");
  endtask

  task automatic errors_tags(int slice);
    directed_conn c;
    directed_conn other;
    int           tag;
    int           foreign;
    int           empty;
    int           remote;
    bit [63:0]    base;
    open_directed(slice, 40, 1, 0, 1, c);
    open_directed(slice, 41, 0, 1, 0, other);
    buffer_tag(slice, 40, 64'h1000, tag, base);
    buffer_tag(slice, 41, 64'h1000, foreign, base);
    buffer_tag((slice + 1) % SLICES, 40, 64'h1000, remote, base);
    empty = next_tag;
    next_tag++;
    tag_write(empty, 64'h1234_5678_0000, 64'h1000, slice, 40, 0);
    void'(c.data_pdu(empty, 0, 40));
    void'(c.data_pdu(foreign, 0, 40));
    void'(c.data_pdu(remote, 0, 40));
    void'(c.data_pdu(tag, 0, 40));
    // bounds: up to the buffer's last byte, then one past it
    void'(c.data_pdu(tag, 64'h1000 - 100, 100));
    void'(c.data_pdu(tag, 64'h1000 - 100, 101));
    void'(c.data_pdu(tag, 64'h1000, 1));
    void'(c.data_pdu(tag, 100, 60));
    send_rest(c, 123);
    wait_slice_quiet(slice, 3000, "tag checks");
  endtask

  // R2: largest PDU, largest data offset, one past each
  task automatic errors_limits(int slice);
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    open_directed(slice, 50, 0, 1, 1, c);
    tag = next_tag;
    next_tag++;
    base = 64'hFFFF_FF00_0000_0000 + random.range(0, 255);
    tag_write(tag, base, 32'hFFFF_FFFF, slice, 50);

    // data offset: last byte at 4 MiB - 1 is placed, at 4 MiB it is not
    void'(c.data_pdu(tag, 32'h3F_FF00, 256));
    void'(c.data_pdu(tag, 32'h3F_FF00, 257));
    void'(c.data_pdu(tag, 32'h40_0000, 4));
    void'(c.data_pdu(tag, 32'h20_0000, 8));
    send_rest(c, 300);
    wait_slice_quiet(slice, 3000, "offset limit");

    // the first 2 KiB of the largest legal PDU are placed
    begin
      byte_queue_t pdu;
      byte_queue_t data;
      pdu = pdu_builder::nvme_header(random, 8'h07, 8'd28, 32'h3F_FFFF, tag, 32'h0, 32'h3F_FFFF - 32, 1);
      data = pdu_builder::fill(random, 2048);
      foreach (data[i]) pdu.push_back(data[i]);
      void'(c.add(pdu));
    end
    send_rest(c, 1448);
    wait_slice_quiet(slice, 8000, "largest PDU");
    ctx_close(slice, 50);
    wait_slice_quiet(slice, 3000, "largest PDU close");

    // a PDU of 4 MiB is not placed
    open_directed(slice, 50, 0, 1, 1, c);
    begin
      byte_queue_t pdu;
      byte_queue_t data;
      pdu = pdu_builder::nvme_header(random, 8'h07, 8'd28, 32'h40_0000, tag, 32'h0, 32'h40_0000 - 32, 1);
      data = pdu_builder::fill(random, 100);
      foreach (data[i]) pdu.push_back(data[i]);
      void'(c.add(pdu));
    end
    send(c.take(c.left()));
    wait_slice_quiet(slice, 3000, "4 MiB PDU");
    ctx_close(slice, 50);

    // iSCSI: total length of 4 MiB
    open_directed(slice, 51, 1, 0, 0, c);
    tag_write(tag, base, 32'hFFFF_FFFF, slice, 51);
    begin
      byte_queue_t data;
      byte_queue_t pdu;
      data = pdu_builder::fill(random, 16);
      pdu = pdu_builder::iscsi(random, 8'h25, 0, 0, 0, data, tag, 32'h0, 0, 0);
      pdu[5] = 8'h3F;
      pdu[6] = 8'hFF;
      pdu[7] = 8'hD0;
      void'(c.add(pdu));
    end
    send(c.take(c.left()));
    wait_slice_quiet(slice, 3000, "iSCSI 4 MiB PDU");
    ctx_close(slice, 51);
    wait_slice_quiet(slice, 3000, "limits close");
  endtask

  // A run inside a data PDU with more than 1 MiB of data still to come, then the gap before it
  task automatic errors_long_run(int slice);
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    int           data_start;
    open_directed(slice, 52, 0, 0, 0, c);
    buffer_tag(slice, 52, 64'h11_0000, tag, base);
    begin
      byte_queue_t pdu;
      byte_queue_t data;
      pdu = pdu_builder::nvme_header(random, 8'h07, 8'd24, 32'd24 + 32'h10_0400, tag, 32'h0, 32'h10_0400, 0);
      data = pdu_builder::fill(random, 1536);
      foreach (data[i]) pdu.push_back(data[i]);
      data_start = c.add(pdu) + 24;
    end
    send(c.take(data_start + 512));
    send(c.piece(data_start + 1024, 64));
    send(c.piece(data_start + 512, 512));
    c.sent = data_start + 1088;
    send(c.take(256));
    wait_slice_quiet(slice, 3000, "run in a long PDU");
    ctx_close(slice, 52);
    wait_slice_quiet(slice, 3000, "long PDU close");
  endtask

  // R2: run of 64 KiB less one byte is kept, one more byte is refused
  task automatic errors_run_limit(int slice);
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    int           data_start;
    int           run_start;
    int           run_end;
    open_directed(slice, 60, 0, 0, 1, c);
    buffer_tag(slice, 60, 64'h2_0000, tag, base);
    data_start = c.data_pdu(tag, 0, 70000) + 24;
    void'(c.data_pdu(tag, 70000, 100));
    send(c.take(data_start + 32));
    run_start = data_start + 64;
    run_end = run_start + 65535;
    for (int offset = run_start; offset < run_end; offset += 1448)
      send(c.piece(offset, offset + 1448 <= run_end ? 1448 : run_end - offset));
    send(c.piece(run_end, 1));
    send(c.piece(data_start + 32, 32));
    c.sent = run_end;
    send_rest(c, 1448);
    wait_slice_quiet(slice, 12000, "run limit");
  endtask

  task automatic errors_ring_size(int slice);
    directed_conn nvme;
    directed_conn iscsi;
    open_directed(slice, 70, 0, 1, 1, nvme);
    open_directed(slice, 71, 1, 1, 1, iscsi);
    void'(nvme.control_pdu(8'h03, 224));
    void'(nvme.control_pdu(8'h03, 225));
    void'(nvme.control_pdu(8'h05, 0));
    void'(iscsi.control_pdu(8'h3F, 200));
    void'(iscsi.control_pdu(8'h3F, 201));
    void'(iscsi.control_pdu(8'h21, 0));
    send_rest(nvme, 200);
    send_rest(iscsi, 199);
    wait_slice_quiet(slice, 3000, "ring entry size");
  endtask

  task automatic test_errors();
    setup_rings(3);
    next_tag = 600;
    pl_ready_percent = '{SLICES{90}};
    ev_ready_percent = 90;
    fork
      begin
        errors_header_digest(0, 0);
        errors_long_run(0);
      end
      errors_header_digest(1, 1);
      begin
        errors_data_digest(2);
        framing_corrupt_headers(2);
      end
      begin
        errors_reserved(3);
        errors_framing(3);
        ring_slot_after_cut(3, 0);
      end
      begin
        errors_tags(4);
        framing_term_req(4);
        framing_term_req_reserved(4);
      end
      begin
        errors_limits(5);
        ring_slot_after_cut(5, 2);
      end
      errors_run_limit(6);
      begin
        errors_ring_size(7);
        framing_ahs_cut(7);
      end
    join
    context_rows_errors();
  endtask

  // TEST: OUT OF ORDER
  task automatic ooo_run_merge(int slice, bit protocol);
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    int           data_start;
    open_directed(slice, 5, protocol, 1, 1, c);
    buffer_tag(slice, 5, 64'h1_0000, tag, base);
    data_start = c.data_pdu(tag, 0, 4000) + c.header_size();
    void'(c.data_pdu(tag, 4000, 100));
    send(c.take(data_start + 500));
    // the run is placed before the gap is filled
    send(c.piece(data_start + 1000, 1000));
    send(c.piece(data_start + 2000, 500));
    wait_slice_quiet(slice, 3000, "run placed");
    send(c.piece(data_start + 500, 500));
    c.sent = data_start + 2500;
    send_rest(c, 700);
    wait_slice_quiet(slice, 3000, "run merged");
  endtask

  task automatic ooo_refusals(int slice);
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    int           first;
    int           second;
    int           data_start;
    open_directed(slice, 6, 0, 1, 1, c);
    buffer_tag(slice, 6, 64'h1_0000, tag, base);
    first = c.data_pdu(tag, 0, 600);
    second = c.data_pdu(tag, 600, 600);
    data_start = first + 28;

    // ahead during the header
    send(c.piece(10, 30));
    // reaching past the data into the digest
    send(c.take(data_start + 100));
    send(c.piece(data_start + 550, 60));
    // a run, then a segment that does not start at its end
    send(c.piece(data_start + 200, 100));
    send(c.piece(data_start + 400, 50));
    // before the run but not at the expected point
    send(c.piece(data_start + 150, 20));
    wait_slice_quiet(slice, 3000, "refusals");
    // the engine delivers the refused bytes again in order
    send(c.piece(data_start + 100, 100));
    c.sent = data_start + 300;
    send_rest(c, 256);
    wait_slice_quiet(slice, 3000, "refusals delivered again");
  endtask

  // Lost segment outside the PDU in progress, delivered again after the gap
  task automatic ooo_second_review(int slice);
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    int           first;
    int           gap_start;
    open_directed(slice, 7, 1, 1, 1, c);
    buffer_tag(slice, 7, 64'h1_0000, tag, base);
    first = c.data_pdu(tag, 0, 1000);
    void'(c.data_pdu(tag, 1000, 3000));
    gap_start = first + 52;
    send(c.take(gap_start));
    send(c.piece(gap_start + 1448, 1448));
    send(c.piece(gap_start, 1448));
    wait_slice_quiet(slice, 3000, "lost segment");
    send(c.piece(gap_start + 1448, 1448));
    c.sent = gap_start + 2896;
    send_rest(c, 1448);
    wait_slice_quiet(slice, 3000, "lost segment delivered again");
  endtask

  task automatic ooo_overlap(int slice);
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    int           data_start;
    open_directed(slice, 8, 0, 0, 1, c);
    buffer_tag(slice, 8, 64'h1_0000, tag, base);
    data_start = c.data_pdu(tag, 0, 2000) + 24;
    send(c.take(data_start + 300));
    // old bytes
    send(c.piece(data_start + 100, 100));
    send(c.piece(data_start + 250, 100));
    // a run, then a copy of part of it, then a segment reaching into it
    send(c.piece(data_start + 600, 200));
    send(c.piece(data_start + 700, 50));
    send(c.piece(data_start + 300, 400));
    wait_slice_quiet(slice, 3000, "overlap");
    send(c.piece(data_start + 300, 300));
    c.sent = data_start + 800;
    send_rest(c, 333);
    wait_slice_quiet(slice, 3000, "overlap recovered");
  endtask

  // A refused segment whose first beat looks like a C2HData header, once in the middle of a data PDU and once at
  // a PDU start. Its speculative lookup must not count: the PDU in progress goes on at its own addresses, a
  // continuing segment is placed as fast as one sent before the refusal, and the next header meets the bound of an
  // idle slice without contention. Every timed segment finds the slice stopped.
  task automatic ooo_refused_speculative(int slice);
    directed_conn c;
    int           tag;
    int           second_tag;
    int           third_tag;
    bit [63:0]    base;
    int           second;
    int           third;
    int           baseline;
    int           header_baseline;
    int           cycles;
    int           bound;
    segment_item  item;
    open_directed(slice, 170 + slice, 0, 1, 1, c);
    buffer_tag(slice, 170 + slice, 64'h1000, tag, base);
    buffer_tag(slice, 170 + slice, 64'h1000, second_tag, base);
    buffer_tag(slice, 170 + slice, 64'h1000, third_tag, base);
    void'(c.data_pdu(tag, 0, 1200));
    second = c.data_pdu(second_tag, 0, 600);
    third = c.data_pdu(third_tag, 0, 100);
    void'(c.data_pdu(tag, 1200, 200));

    bound = placement_bound(slice, 0);

    // a header and a continuing segment of its PDU, timed before any refusal
    wait_slice_quiet(slice, 3000, "before refused headers");
    core_wait(30);
    timed_send(c.take(c.header_size() + 300), (c.header_size() - 1) / 32, header_baseline);
    wait_slice_quiet(slice, 3000, "first PDU begun");
    core_wait(30);
    timed_send(c.take(300), 0, baseline);
    wait_slice_quiet(slice, 3000, "first PDU continued");
    $display("MEASURE ooo_refused_speculative slice %0d: header placed %0d cycles after its last beat and a continuing segment %0d after its first, before any refusal (header bound %0d)",
             slice, header_baseline, baseline, bound);

    // the next PDU's header arrives ahead of the rest of this one and is refused
    send(c.piece(second, 64));
    wait_slice_quiet(slice, 3000, "header refused inside a PDU");
    core_wait(30);
    timed_send(c.take(300), 0, cycles);
    $display("MEASURE ooo_refused_speculative slice %0d: continuing segment placed %0d cycles after its first beat, %0d before the refusal",
             slice, cycles, baseline);
    if (cycles > baseline + 1)
      bench_error($sformatf("ooo_refused_speculative: slice %0d placed a continuing segment %0d cycles after its first beat, %0d before a refused header",
                            slice, cycles, baseline));

    // two refused segments, the second directly after the first, so that it retires without a context read of its own
    wait_slice_quiet(slice, 3000, "before a refused pair");
    core_wait(30);
    send(c.piece(second, 96));
    send(c.piece(second + 96, 32));
    wait_slice_quiet(slice, 3000, "refused pair");
    core_wait(30);
    timed_send(c.take(300), 0, cycles);
    $display("MEASURE ooo_refused_speculative slice %0d: continuing segment placed %0d cycles after its first beat behind a refused pair, %0d before any refusal",
             slice, cycles, baseline);
    if (cycles < baseline + 2)
      bench_error($sformatf("ooo_refused_speculative: slice %0d placed a segment %0d cycles after its first beat behind a refused pair, so it skipped its context read (%0d without a refusal, two more with a read)",
                            slice, cycles, baseline));
    send(c.take(second - c.sent));
    wait_slice_quiet(slice, 3000, "first PDU finished");

    // at a PDU start, a later header is refused, and the next one in order comes as its own segment
    send(c.piece(third, 64));
    wait_slice_quiet(slice, 3000, "header refused at a PDU start");
    core_wait(30);
    item = c.take(c.header_size() + 100);
    timed_send(item, (c.header_size() - 1) / 32, cycles);
    $display("MEASURE ooo_refused_speculative slice %0d: header placed %0d cycles after its last beat (bound %0d)", slice,
             cycles, bound);
    if (cycles > bound)
      bench_error($sformatf("ooo_refused_speculative: slice %0d placed a header %0d cycles after its last beat, bound %0d",
                            slice, cycles, bound));
    wait_slice_quiet(slice, 3000, "second PDU begun");
    core_wait(30);
    timed_send(c.take(300), 0, cycles);
    if (cycles > baseline + 1)
      bench_error($sformatf("ooo_refused_speculative: slice %0d placed a continuing segment %0d cycles after its first beat, %0d before a refused header",
                            slice, cycles, baseline));
    send_rest(c, 500);
    wait_slice_quiet(slice, 3000, "refused headers delivered again");
  endtask

  task automatic test_ooo();
    stream_config swapped;
    setup_rings(4);
    next_tag = 100;
    swapped = plain_config();
    swapped.percent_swap = 35;
    swapped.percent_control = 20;
    swapped.segment_min = 16;
    swapped.segment_max = 300;
    swapped.data_min = 200;
    swapped.data_max = 1500;
    swapped.command_min = 1000;
    swapped.command_max = 3000;
    for (int s = 4; s < SLICES; s++) begin
      add_connection(s, 20 + s, s % 2, s < 6, 1, swapped, 2, 64'h4_0000, 3);
      add_connection(s, 40 + s, (s + 1) % 2, 1, s > 5, swapped, 1, 64'h4_0000, 2);
      pl_ready_percent[s] = 90;
    end
    for (int s = 4; s < SLICES; s++) traffic_on[s] = 1;
    fork
      begin
        ooo_run_merge(0, 0);
        ooo_overlap(0);
      end
      ooo_run_merge(1, 1);
      ooo_refusals(2);
      ooo_second_review(3);
    join
    run_streams(300000, "out-of-order streams");
    ooo_refused_speculative(1);
    ooo_refused_speculative(6);
    context_rows_ooo();
  endtask


  // RX RESETS
  // Pulses rx_rst_nN for the given number of rx cycles; the engine drops the segment on the port.
  task automatic rx_reset_pulse(int slice, int cycles);
    rx_edge(slice);
    rx_rst_n[slice] <= 0;
    rx_edge(slice);
    rx_drop_current(slice);
    rx_wait(slice, cycles - 1);
    rx_rst_n[slice] <= 1;
  endtask

  // Waits until the slice takes beats again after an rx reset, and returns the core cycles it took. rx_ready
  // stays low until the slice has finished every segment that left its FIFO before the reset, so the bound of
  // the release holds only for a reset that found no segment in the pipeline.
  task automatic rx_reset_recover(int slice, bit idle, output int cycles);
    int bound;
    bound = (RX_READY_AFTER * RX_PERIOD_PS + period_ps - 1) / period_ps;
    wait_rx_ready(slice, 600, cycles);
    if (idle && cycles > bound)
      bench_error($sformatf("rx%0d: rx_ready back %0d core cycles after rx reset release, bound %0d", slice, cycles,
                            bound));
  endtask

  // Pauses the segment after its first beats, so that a reset can hit it in the middle
  task automatic send_paused(segment_item item, int beats_before_pause);
    item.stop_beat = beats_before_pause;
    send(item);
    // a stalled slice may never take them, and the reset then comes anyway
    for (int i = 0; i < 400 && item.beats_accepted < beats_before_pause; i++) rx_edge(item.slice);
  endtask

  // TEST: POOL
  // Partial header of a fresh data PDU on its own segment
  task automatic partial_header(directed_conn c, int tag, int held, bit [31:0] offset, output segment_item item);
    int start;
    start = c.data_pdu(tag, offset, 64);
    if (c.sent != start) send(c.take(start - c.sent));
    item = c.take(held);
  endtask

  task automatic pool_exhaustion(int slice);
    directed_conn conns [65];
    directed_conn other;
    segment_item  item;
    segment_item  refused_item;
    int           tag;
    bit [63:0]    base;
    int           refused_length;
    for (int i = 0; i < 65; i++) open_directed(slice, 100 + i, i % 2, 1, i % 3 == 0, conns[i]);
    buffer_tag(slice, 100, 64'h1_0000, tag, base);
    for (int i = 0; i < 64; i++) begin
      partial_header(conns[i], tag, random.range(1, conns[i].header_size() - 1), 0, item);
      send(item);
    end
    partial_header(conns[64], tag, 10, 0, refused_item);
    send(refused_item);
    wait_slice_quiet(slice, 4000, "pool full");

    // completing one header frees its slot with that segment's write-back
    send(conns[0].take(conns[0].left()));
    wait_slice_quiet(slice, 3000, "slot freed");
    send(conns[64].piece(0, 10));
    wait_slice_quiet(slice, 3000, "slot taken again");
    pool_full_race(slice, conns[1], other, refused_length);

    // every other held header resumes from its own slot, the higher ones included
    for (int i = 2; i <= 64; i++) send(conns[i].take(conns[i].left()));
    send(other.take(other.left()));
    wait_slice_quiet(slice, 4000, "held headers completed");

    // the refused continuation again, now beside free slots
    send(conns[1].take(refused_length));
    send(conns[1].take(conns[1].left()));
    wait_slice_quiet(slice, 3000, "refused continuation again");
    pool_verdict(slice, "Partial headers and the pool, full pool, A delivered again", conns[1].conn, other.conn);
  endtask

  // The race of pool_commit_race on a full pool, held to the spare rule for a continuation (Partial headers and
  // the pool). Y leaves the FIFO head while X is in flight, so it treats A as holding no slot and finds no spare,
  // although X's write-back frees A's slot a few cycles later. Y is taken up to A's next header, and the 12 bytes
  // of that header that it carries are refused (reason 3). Z of B then takes the freed slot. The 12 bytes
  // delivered again at once are refused whole, because A now holds no slot and none is free. The engine keeps
  // them, and the caller delivers them once other headers have freed their slots.
  task automatic pool_full_race(int slice, directed_conn a, output directed_conn b, output int refused_length);
    string        rule;
    segment_item  y;
    segment_item  z;
    int           tag_a;
    int           tag_b;
    bit [63:0]    base;
    int           next_header;
    int           start;
    rule = "Partial headers and the pool, full pool, commit under a continuation";
    open_directed(slice, 165, 1, 1, 1, b);
    buffer_tag(slice, a.conn, 64'h1_0000, tag_a, base);
    buffer_tag(slice, 165, 64'h1_0000, tag_b, base);
    start = a.data_pdu(tag_a, 0, 160);
    next_header = a.data_pdu(tag_a, 160, 40);
    start = b.data_pdu(tag_b, 0, 48);

    send(a.take(a.header_size() - a.sent + 16));
    y = a.take(next_header + 12 - a.sent);
    y.no_spare = 1;
    send(y);
    z = b.take(10);
    send(z);
    wait_slice_quiet(slice, 3000, rule);
    if (z.refused) bench_error($sformatf("%s: the model refused B's split header", rule));

    refused_length = 12;
    send(a.piece(next_header, refused_length));
    wait_slice_quiet(slice, 3000, rule);
    a.sent = next_header;
    pool_verdict(slice, rule, a.conn, b.conn);
  endtask

  // R9: slots freed by close, open, teardown and abort, then a full pool of split headers is taken
  task automatic pool_leaks(int slice);
    directed_conn c;
    segment_item  item;
    int           tag;
    bit [63:0]    base;
    int           start;
    for (int round = 0; round < 6; round++) begin
      int conn;
      conn = round % 4 + 10;
      open_directed(slice, conn, round % 4 == 3 ? 1 : round % 2, 1, 0, c);
      case (round % 4)
        0: begin
          start = c.data_pdu(0, 0, 8);
          send(c.take(random.range(1, c.header_size() - 1)));
          wait_slice_quiet(slice, 2000, "leak by close");
          ctx_close(slice, conn);
        end
        1: begin
          // freed when this connection is opened again four rounds later
          start = c.data_pdu(0, 0, 8);
          send(c.take(random.range(1, c.header_size() - 1)));
          wait_slice_quiet(slice, 2000, "leak by open");
        end
        2: begin
          start = c.data_pdu(0, 0, 8, 1);
          send(c.take(random.range(1, 20)));
          send(c.take(c.left()));
          wait_slice_quiet(slice, 2000, "leak by teardown");
        end
        default: begin
          if (round % 16 == 3) begin
            // a two-beat partial header cut by an rx reset after its first beat
            start = c.data_pdu(0, 0, 16, 0, 0, 2);
            item = c.take(40);
            item.modeled = 0;
            send_paused(item, 1);
            core_wait(30);
            expect_aborted(slice, conn, 1, item.seq, 0, item);
            models[slice].counts[CNT_ABORTED]++;
            rx_reset_pulse(slice, RX_RESET_MIN);
            begin
              int cycles;
              rx_reset_recover(slice, 0, cycles);
            end
            core_wait(20);
          end else begin
            start = c.data_pdu(0, 0, 8);
            send(c.take(random.range(1, c.header_size() - 1)));
            wait_slice_quiet(slice, 2000, "leak by close");
            ctx_close(slice, conn);
          end
        end
      endcase
    end
    for (int conn = 10; conn < 14; conn++) ctx_close(slice, conn);
    wait_slice_quiet(slice, 3000, "leaks closed");

    // every slot must be free again
    buffer_tag(slice, 200, 64'h1000, tag, base);
    for (int i = 0; i < 64; i++) begin
      open_directed(slice, 150 + i, 0, 1, 1, c);
      start = c.data_pdu(tag, 0, 16);
      send(c.take(random.range(1, 27)));
    end
    wait_slice_quiet(slice, 4000, "pool after leaks");
    for (int i = 0; i < 64; i++) ctx_close(slice, 150 + i);
    wait_slice_quiet(slice, 3000, "pool after leaks closed");
  endtask

  // Second review case 3: a completed header's slot stays taken until its segment's write-back
  task automatic pool_abort_after_completion(int slice);
    directed_conn c;
    directed_conn others [64];
    segment_item  item;
    segment_item  second;
    int           tag;
    bit [63:0]    base;
    int           start;
    open_directed(slice, 1, 0, 1, 1, c);
    buffer_tag(slice, 1, 64'h1_0000, tag, base);
    start = c.data_pdu(tag, 0, 100);
    start = c.data_pdu(tag, 100, 200);
    send(c.take(start + 10));
    wait_slice_quiet(slice, 2000, "header held");

    // the segment that completes the header is aborted after its first beat
    second = c.take(c.left());
    item = new(second.slice, second.conn, second.seq);
    item.bytes = second.bytes;
    item.modeled = 0;
    memory.tolerate[slice] = 1;
    send_paused(item, 1);
    core_wait(40);
    expect_aborted(slice, 1, 0, item.seq, 0, item);
    models[slice].counts[CNT_ABORTED]++;
    rx_reset_pulse(slice, RX_RESET_MIN);
    begin
      int cycles;
      rx_reset_recover(slice, 0, cycles);
    end

    // the held header still owns its slot: 63 more split headers fit, the 64th is refused
    for (int i = 0; i < 64; i++) begin
      segment_item part;
      open_directed(slice, 20 + i, 1, 1, 0, others[i]);
      start = others[i].data_pdu(tag, 0, 16);
      part = others[i].take(random.range(1, 50));
      send(part);
    end
    wait_slice_quiet(slice, 4000, "slot kept after abort");

    // delivered again, the header decodes from its held bytes
    send(second);
    wait_slice_quiet(slice, 3000, "header completed again");
    memory.tolerate[slice] = 0;
    for (int i = 0; i < 64; i++) ctx_close(slice, 20 + i);
    ctx_close(slice, 1);
    wait_slice_quiet(slice, 3000, "case 3 closed");
  endtask

  // Every slice holds eight split headers at once, so held headers sit in slots 0 to 7 and their slot numbers
  // use the three low bits. Only the first connection owns the tag, and the others end in a tag miss.
  task automatic pool_every_slice();
    directed_conn c [SLICES][8];
    int           tag [SLICES];
    bit [63:0]    base;
    int           start;
    for (int s = 0; s < SLICES; s++) begin
      buffer_tag(s, 230, 64'h1000, tag[s], base);
      for (int k = 0; k < 8; k++) begin
        open_directed(s, 230 + k, k % 2, 1, 1, c[s][k]);
        start = c[s][k].data_pdu(tag[s], 0, 24);
        send(c[s][k].take(random.range(1, c[s][k].header_size() - 1)));
      end
    end
    wait_quiet(4000, "split headers on every slice");
    for (int s = 0; s < SLICES; s++) for (int k = 7; k >= 0; k--) send(c[s][k].take(c[s][k].left()));
    wait_quiet(4000, "split headers completed");
  endtask

  // POOL OWNERSHIP WITH SEGMENTS IN FLIGHT
  // Each case holds a header of connection A in the lowest slot of an empty pool and frees that slot while
  // other segments are in flight. Every header of the case must then decode from its own bytes. A split
  // header raises no event, so a case waits 40 cycles past the quiet port for the segment's write-back.

  // Judges a case after its slice is quiet. A held header that lost its bytes to another owner shows as a
  // header digest failure, a context off the model's sequence or an event that never came.
  task automatic pool_verdict(int slice, string rule, int conn_a, int conn_b = -1);
    bit [31:0] value;
    int        missing;
    int        conns [2];
    reg_read(window(slice, WIN_COUNTERS + 4 * CNT_HDR_DIGEST), value);
    if (value != models[slice].counts[CNT_HDR_DIGEST])
      bench_error($sformatf("%s: slice %0d counted %0d header digest failures, expected %0d", rule, slice, value,
                            models[slice].counts[CNT_HDR_DIGEST]));
    reg_read(window(slice, WIN_COUNTERS + 4 * CNT_NOT_PLACED), value);
    if (value != models[slice].counts[CNT_NOT_PLACED])
      bench_error($sformatf("%s: slice %0d counted %0d segments or PDUs not placed, expected %0d", rule, slice, value,
                            models[slice].counts[CNT_NOT_PLACED]));
    missing = pending_count(slice);
    if (missing > 0) bench_error($sformatf("%s: slice %0d still waits for %0d events or refusals", rule, slice, missing));
    conns[0] = conn_a;
    conns[1] = conn_b;
    foreach (conns[i]) begin
      bit [191:0] row;
      connection  state;
      if (conns[i] < 0) continue;
      ctx_read(slice, conns[i], row);
      state = models[slice].conns[conns[i]];
      if (state.open && row[31:0] != state.expected)
        bench_error($sformatf("%s: slice %0d conn %0d expects sequence 0x%08h, model 0x%08h", rule, slice, conns[i],
                              row[31:0], state.expected));
      if (state.open != row[122])
        bench_error($sformatf("%s: slice %0d conn %0d open bit %b, model %b", rule, slice, conns[i], row[122],
                              state.open));
    end
  endtask

  // A segment X completes A's held header, so its write-back frees A's slot. Y continues X directly and
  // leaves the FIFO head before that write-back, then ends inside A's next header. Z of connection B
  // reserves a spare behind Y. A and B must never share a slot.
  task automatic pool_commit_race(int slice);
    string        rule;
    directed_conn a;
    directed_conn b;
    int           tag_a;
    int           tag_b;
    bit [63:0]    base;
    int           next_header;
    int           start;
    rule = "Partial headers and the pool, commit under a continuation";
    open_directed(slice, 40, 0, 1, 1, a);
    open_directed(slice, 41, 1, 1, 1, b);
    buffer_tag(slice, 40, 64'h1_0000, tag_a, base);
    buffer_tag(slice, 41, 64'h1_0000, tag_b, base);
    start = a.data_pdu(tag_a, 0, 160);
    next_header = a.data_pdu(tag_a, 160, 64);
    start = a.data_pdu(tag_a, 224, 40);
    start = b.data_pdu(tag_b, 0, 48);
    send(a.take(10));
    wait_slice_quiet(slice, 2000, "A's header held");
    core_wait(40);

    // X, Y and Z back to back
    send(a.take(a.header_size() - 10 + 16));
    send(a.take(next_header + 12 - a.sent));
    send(b.take(10));
    send(a.take(a.left()));
    send(b.take(b.left()));
    wait_slice_quiet(slice, 3000, rule);
    pool_verdict(slice, rule, 40, 41);
  endtask

  // The same race with a teardown: X completes A's header with a bad digest, which closes A and frees its
  // slot while Y, dropped as closed, is still in flight. Z of B takes the slot. A is then opened again and
  // holds a new split header beside B's.
  task automatic pool_teardown_race(int slice);
    string        rule;
    directed_conn a;
    directed_conn b;
    int           tag_a;
    int           tag_b;
    bit [63:0]    base;
    int           next_header;
    int           start;
    rule = "Partial headers and the pool, teardown under a continuation";
    open_directed(slice, 50, 1, 1, 0, a);
    open_directed(slice, 51, 0, 1, 1, b);
    buffer_tag(slice, 51, 64'h1_0000, tag_b, base);
    start = a.data_pdu(0, 0, 120, 1);
    next_header = a.data_pdu(0, 120, 64);
    start = b.data_pdu(tag_b, 0, 48);
    send(a.take(20));
    wait_slice_quiet(slice, 2000, "A's bad header held");
    core_wait(40);

    send(a.take(a.header_size() - 20 + 16));
    send(a.take(next_header + 12 - a.sent));
    send(b.take(10));
    wait_slice_quiet(slice, 3000, rule);

    open_directed(slice, 50, 1, 1, 0, a);
    buffer_tag(slice, 50, 64'h1_0000, tag_a, base);
    start = a.data_pdu(tag_a, 0, 80);
    send(a.take(30));
    send(b.take(b.left()));
    send(a.take(a.left()));
    wait_slice_quiet(slice, 3000, rule);
    pool_verdict(slice, rule, 50, 51);
  endtask

  // Y of A follows X of A with Z of B between them, so Y is no continuation. It waits at its read until
  // X's write-back has freed A's slot and then reserves a spare of its own, while Z holds another.
  task automatic pool_late_spare(int slice);
    string        rule;
    directed_conn a;
    directed_conn b;
    int           tag_a;
    int           tag_b;
    bit [63:0]    base;
    int           next_header;
    int           start;
    rule = "Partial headers and the pool, spare after the write-back ahead";
    open_directed(slice, 60, 0, 1, 1, a);
    open_directed(slice, 61, 0, 1, 0, b);
    buffer_tag(slice, 60, 64'h1_0000, tag_a, base);
    buffer_tag(slice, 61, 64'h1_0000, tag_b, base);
    start = a.data_pdu(tag_a, 0, 40);
    next_header = a.data_pdu(tag_a, 40, 64);
    start = b.data_pdu(tag_b, 0, 48);
    send(a.take(10));
    wait_slice_quiet(slice, 2000, "A's header held");
    core_wait(40);

    send(a.take(a.header_size() - 10 + 8));
    send(b.take(12));
    send(a.take(next_header + 16 - a.sent));
    send(b.take(b.left()));
    send(a.take(a.left()));
    wait_slice_quiet(slice, 3000, rule);
    pool_verdict(slice, rule, 60, 61);
  endtask

  // X completes A's header and frees its slot. Y, the continuation that would hold A's next header, is cut
  // by an rx reset, which leaves the slot free. B then takes it, and Y delivered again takes a spare.
  task automatic pool_abort_race(int slice);
    string        rule;
    directed_conn a;
    directed_conn b;
    segment_item  y;
    segment_item  cut;
    int           tag_a;
    int           tag_b;
    bit [63:0]    base;
    int           next_header;
    int           start;
    int           cycles;
    rule = "Partial headers and the pool, abort after a commit";
    open_directed(slice, 70, 1, 1, 1, a);
    open_directed(slice, 71, 0, 1, 1, b);
    buffer_tag(slice, 70, 64'h1_0000, tag_a, base);
    buffer_tag(slice, 71, 64'h1_0000, tag_b, base);
    start = a.data_pdu(tag_a, 0, 160);
    next_header = a.data_pdu(tag_a, 160, 64);
    start = b.data_pdu(tag_b, 0, 48);
    send(a.take(10));
    wait_slice_quiet(slice, 2000, "A's header held");
    core_wait(40);

    send(a.take(a.header_size() - 10 + 16));
    y = a.take(next_header + 20 - a.sent);
    cut = new(y.slice, y.conn, y.seq);
    cut.bytes = y.bytes;
    cut.modeled = 0;
    memory.tolerate[slice] = 1;
    send_paused(cut, 2);
    core_wait(40);
    expect_aborted(slice, 70, 1, cut.seq, 0, cut);
    models[slice].counts[CNT_ABORTED]++;
    rx_reset_pulse(slice, RX_RESET_MIN);
    rx_reset_recover(slice, 0, cycles);

    send(b.take(10));
    send(y);
    send(b.take(b.left()));
    send(a.take(a.left()));
    wait_slice_quiet(slice, 3000, rule);
    memory.tolerate[slice] = 0;
    pool_verdict(slice, rule, 70, 71);
  endtask

  // A close or an open frees A's slot while B's PDU arrives in segments of one byte, one a beat. The
  // command waits for B's segments in flight and their write-backs, which must keep B's context, and then
  // acts between two of them. A's first segment after the open takes a slot of its own, and a segment of
  // A sent after the close is dropped as closed.
  bit command_taken [SLICES];

  task automatic pool_command_frees(int slice, bit reopen);
    string        rule;
    bit [31:0]    seq;
    directed_conn a;
    directed_conn b;
    int           tag_a;
    int           tag_b;
    bit [63:0]    base;
    int           start;
    rule = reopen ? "Host context commands, open beside write-backs" : "Host context commands, close beside write-backs";
    open_directed(slice, 80, 0, 1, 1, a);
    open_directed(slice, 81, 1, 1, 1, b);
    buffer_tag(slice, 81, 64'h1_0000, tag_b, base);
    start = a.data_pdu(0, 0, 40);
    start = b.data_pdu(tag_b, 0, 48);
    send(a.take(18));
    wait_slice_quiet(slice, 2000, "A's header held");
    core_wait(40);

    // B's stream keeps a segment in flight until the command has been taken
    seq = random.next();
    command_taken[slice] = 0;
    fork
      begin
        if (reopen) ctx_open(slice, 80, seq, 0, 1, 1);
        else ctx_close(slice, 80);
        command_taken[slice] = 1;
      end
      while (!command_taken[slice] && b.left() > 0) send_wait(b.take(1));
    join
    // the old segment must have left the FIFO before the open, or it would meet the new sequence
    if (!reopen) begin
      send_wait(a.take(a.left()));
      core_wait(40);
      ctx_open(slice, 80, seq, 0, 1, 1);
    end
    a = new(slice, 80, 0, 1, 1, seq, random);
    buffer_tag(slice, 80, 64'h1_0000, tag_a, base);
    start = a.data_pdu(tag_a, 0, 40);
    send(a.take(14));
    send(b.take(b.left()));
    send(a.take(a.left()));
    wait_slice_quiet(slice, 3000, rule);
    pool_verdict(slice, rule, 80, 81);
  endtask

  // FULL RING AGAINST A FULL POOL
  // W's R2T holds the oldest ring slot and waits for its next segment, X's CapsuleResps complete in the other
  // slots, and 64 connections hold every pool slot with the first 10 bytes of a CapsuleResp. Their last 14 bytes
  // are refused for the full ring (reason 8) and come back 100 cycles after each refusal. W's next segment needs
  // no slot, so it must be taken, which completes W and lets the host release the ring. V holds no slot either and
  // ends inside a header after a whole PDU: only that header's bytes are refused (reason 3), and they are taken
  // once the slots are free again.
  localparam int FULL_RING_BOUND = 20000;   // core cycles for the control PDUs to complete

  task automatic pool_full_ring(int slice, int log2);
    string        rule;
    random_source source;
    directed_conn w;
    directed_conn x;
    directed_conn v;
    directed_conn held [64];
    int           tag;
    int           tail;
    int           waited;
    int           open_pdus;
    bit [31:0]    seq;
    rule = $sformatf("full ring of %0d slots against a full pool", 1 << log2);
    source = new(name_seed(rule));
    for (int c = 0; c < 256; c++) if (models[slice].conns[c].open) ctx_close(slice, c);
    ring_setup(slice, memory.ring_base[slice], log2);
    retry_delay[slice] = 100;
    open_case(source, slice, 1, 0, 0, 0, w);
    open_case(source, slice, 2, 0, 0, 0, x);
    open_case(source, slice, 3, 0, 0, 0, v);
    case_tag(source, slice, 3, 64'h1000, tag);
    void'(w.control_pdu(8'h09, 100));
    send(w.take(40));
    for (int k = 1; k < 1 << log2; k++) void'(x.control_pdu(8'h05, 0));
    send(x.take(x.left()));

    // the 64 share a sequence and the flags, so each open writes only the connection and the command
    seq = source.next();
    reg_write(window(slice, WIN_CTX_SEQ), seq);
    for (int k = 0; k < 64; k++) begin
      open_holder(slice, 100 + k, seq, source, held[k]);
      send(held[k].take(10));
    end
    wait_slice_events(slice, 4000, rule);

    // V's header left unfinished without a slot
    void'(v.data_pdu(tag, 0, 40));
    void'(v.data_pdu(tag, 40, 40));
    tail = source.range(1, 23);
    send(v.take(64 + tail));
    wait_slice_events(slice, 3000, rule);

    for (int k = 0; k < 64; k++) send(held[k].take(held[k].left()));
    send(w.take(w.left()));
    waited = 0;
    while ((!slice_quiet(slice) || retry_waiting[slice].size() > 0) && waited < FULL_RING_BOUND) begin
      core_wait(16);
      waited += 16;
    end
    open_pdus = 0;
    foreach (pending_events[slice][i]) if (pending_events[slice][i].value[3:0] == EV_CTRL) open_pdus++;
    $display("MEASURE %s: %0d of the 65 control PDUs behind the full ring not complete %0d cycles after the last segments were sent, %0d refusals for the full ring",
             rule, open_pdus, waited, ring_full_refusals[slice]);
    if (waited >= FULL_RING_BOUND || open_pdus > 0) begin
      bench_error($sformatf("%s: %0d of the 65 control PDUs behind the full ring not complete after %0d cycles", rule,
                            open_pdus, waited));
      slice_over(slice, rule);
      return;
    end

    send(v.piece(64, tail));
    send(v.take(v.left()));
    wait_slice_quiet(slice, 3000, rule);
    retry_delay[slice] = 0;
  endtask

  // A connection without digests whose sequence and flags the caller has already written, with a
  // CapsuleResp queued to hold a pool slot with its first bytes.
  task automatic open_holder(int slice, int conn, bit [31:0] seq, random_source source, output directed_conn held);
    reg_write(window(slice, WIN_CTX_CONN), conn);
    models[slice].open(conn, seq, 0, 0, 0);
    collect_model(slice);
    reg_write(window(slice, WIN_CTX_CMD), 1);
    ctx_wait_idle(slice);
    held = new(slice, conn, 0, 0, 0, seq, source);
    void'(held.control_pdu(8'h05, 0));
  endtask

  // A segment of exactly one 8-byte header holds no header at its end, so its spare slot is released at the
  // write-back. Other connections hold all slots but one (new connections' split headers top them up where the slice
  // holds fewer), and Y's first 3 header bytes after X's segment must find the last one free. Variant 0, a
  // CapsuleResp of PLEN 40 with PDO 0, is skipped at once by its shape. The others are reserved for their HLEN of 8
  // (type 0x03 with the header digest on, type 0x03 and 0x05 of PLEN 8, type 0x03 without the digest). A C2HData
  // follows in X's next segment. A failed variant starts the slice over.
  task automatic pool_short_header(int slice);
    random_source source;
    directed_conn held [POOL_SLOTS];
    directed_conn x [2];
    directed_conn y;
    int           holders;
    int           tags [2];
    bit [31:0]    offsets [2];
    bit [31:0]    counted;
    int unsigned  modeled_count;
    bit [7:0]     kinds [5];
    int           plens [5];
    source = new(name_seed("pool short header"));
    kinds = '{8'h05, 8'h03, 8'h03, 8'h05, 8'h03};
    // element by element: Verilator takes a method call inside an assignment pattern as 0
    plens = '{40, 0, 8, 8, 0};
    plens[1] = 8 + source.range(1, 60);
    plens[4] = 8 + source.range(1, 60);
    for (int variant = 0; variant < 5; variant++) begin
      string     rule;
      int        refused;
      int        failures;
      int        on;
      if (y == null) begin
        bit [31:0] seq;
        seq = source.next();
        reg_write(window(slice, WIN_CTX_SEQ), seq);
        reg_write(window(slice, WIN_CTX_FLAGS), 0);
        holders = POOL_SLOTS - 1 - models[slice].pool_used;
        for (int k = 0; k < holders; k++) begin
          open_holder(slice, 180 + k, seq, source, held[k]);
          send(held[k].take(source.range(1, 20)));
        end
        for (int k = 0; k < 2; k++) begin
          open_case(source, slice, 170 + k, 0, 1'(k), 0, x[k]);
          case_tag(source, slice, 170 + k, 64'h1000, tags[k]);
          offsets[k] = 0;
        end
        open_case(source, slice, 172, 0, 0, 0, y);
        reg_read(window(slice, WIN_COUNTERS + 8'(4 * CNT_RESERVED)), counted);
        modeled_count = models[slice].counts[CNT_RESERVED];
      end
      on = variant == 1 ? 1 : 0;
      rule = $sformatf("pool after an 8-byte header ending its segment, type 0x%02h PLEN %0d, header digest %0d",
                       kinds[variant], plens[variant], on);
      failures = errors + memory.errors;
      refused = refusal_count[slice];

      void'(x[on].add(unframed_nvme(kinds[variant], 8, 0, plens[variant])));
      void'(x[on].data_pdu(tags[on], offsets[on], 16));
      offsets[on] += 16;
      send(x[on].take(8));
      wait_slice_quiet(slice, 2000, rule);
      core_wait(40);
      expect_row(slice, x[on].conn, rule);
      void'(y.control_pdu(8'h05, 0));
      send(y.take(3));
      wait_slice_quiet(slice, 2000, rule);
      core_wait(40);
      if (refusal_count[slice] != refused)
        bench_error($sformatf("%s: the first 3 header bytes of conn %0d were refused, so conn %0d kept a pool slot",
                              rule, y.conn, x[on].conn));

      if (errors + memory.errors == failures) begin
        send(y.take(y.left()));
        send(x[on].take(x[on].left()));
        wait_slice_quiet(slice, 2000, rule);
      end
      if (errors + memory.errors != failures) begin
        slice_over(slice, rule);
        y = null;
      end
    end
    if (y == null) return;
    begin
      bit [31:0] now_counted;
      reg_read(window(slice, WIN_COUNTERS + 8'(4 * CNT_RESERVED)), now_counted);
      if (now_counted - counted != models[slice].counts[CNT_RESERVED] - modeled_count)
        bench_error($sformatf("pool after 8-byte headers: CNT_RESERVED of slice %0d rose by %0d, expected %0d", slice,
                              now_counted - counted, models[slice].counts[CNT_RESERVED] - modeled_count));
    end
    for (int k = 0; k < holders; k++) send(held[k].take(held[k].left()));
    wait_slice_quiet(slice, 4000, "held headers completed");
  endtask

  // A CONTROL PDU CUT BY A HOST COMMAND
  // W's R2T takes slot 0 with its first 40 bytes and waits for its next segment. On the idle slice the host then
  // closes W, or opens it again at another sequence, which cuts the R2T. X sends twice as many CapsuleResps as the
  // ring has slots, one a segment, and the host releases each slot once its CTRL event has come. The cut R2T's slot
  // must get a CTRL event with the cut flag, ahead of CLOSED, or the ring stays full and the slice stalls for good.
  // A failed variant releases the ring by force and starts the slice over.
  localparam int CUT_RING_BOUND = 3000;   // core cycles for X's CapsuleResps

  task automatic ring_cut_by_command(int slice, int log2, bit reopen);
    string        rule;
    random_source source;
    directed_conn w;
    directed_conn x;
    bit [31:0]    prod;
    int           count;
    int           waited;
    int           failures;
    int           events_before;
    int           cut_at;
    int           closed_at;
    int           completed;
    rule = $sformatf("%s of a connection whose control PDU waits, ring of %0d slots", reopen ? "open" : "close",
                     1 << log2);
    source = new(name_seed(rule));
    failures = errors + memory.errors;
    ring_setup(slice, memory.ring_base[slice], log2);
    if (models[slice].ring_prod != 0)
      bench_error($sformatf("%s: slice %0d starts at RING_PROD %0d, the case needs a fresh ring", rule, slice,
                            models[slice].ring_prod));
    open_case(source, slice, 250, 0, 0, 0, w);
    void'(w.control_pdu(8'h09, 100));
    send(w.take(40));
    wait_slice_events(slice, 2000, rule);
    core_wait(40);
    reg_read(window(slice, WIN_RING_PROD), prod);
    check_ring_prod(slice);
    expect_row(slice, w.conn, rule);

    // the command cuts W's R2T, then X fills the ring twice over
    events_before = slice_events[slice];
    ev_log[slice].delete();
    ev_logging[slice] = 1;
    if (reopen) open_case(source, slice, 250, 0, 0, 0, w);
    else ctx_close(slice, w.conn);
    open_case(source, slice, 251, 0, 0, 0, x);
    count = 2 << log2;
    for (int k = 0; k < count; k++) begin
      void'(x.control_pdu(8'h05, 0));
      send(x.take(24));
    end
    waited = 0;
    while (!slice_quiet(slice) && waited < CUT_RING_BOUND) begin
      core_wait(8);
      waited += 8;
    end
    ev_logging[slice] = 0;
    cut_at = logged_at(slice, w.conn, EV_CTRL, 1);
    closed_at = logged_at(slice, w.conn, EV_CLOSED);
    completed = logged(slice, x.conn, EV_CTRL);
    $display("MEASURE %s on slice %0d: RING_PROD %0d after W's first segment, %0d cut CTRL events for W%s%s, %0d of X's %0d CapsuleResps complete, %0d events, %0d cycles, %0d beats still on the port",
             rule, slice, prod[12:0], logged(slice, w.conn, EV_CTRL, 1),
             cut_at < 0 ? "" : $sformatf(" (slot %0d)", ev_log[slice][cut_at][43:32]),
             reopen ? "" : closed_at < 0 ? ", no CLOSED" : cut_at < 0 ? ", CLOSED alone" :
                           cut_at < closed_at ? ", cut event before CLOSED" : ", CLOSED before the cut event",
             completed, count, slice_events[slice] - events_before, waited, queued_beats(slice));
    if (!slice_quiet(slice)) begin
      bench_error($sformatf("%s: %0d of X's %0d CapsuleResps complete after %0d cycles", rule, completed, count,
                            waited));
      ring_force_release(slice, rule);
      return;
    end
    if (errors + memory.errors != failures) begin
      ring_force_release(slice, rule);
      return;
    end
    if (reopen) ctx_close(slice, w.conn);
    ctx_close(slice, x.conn);
    wait_slice_quiet(slice, 2000, rule);
    wait_ring_released(slice, rule);
  endtask

  task automatic test_pool();
    setup_rings(2);
    next_tag = 300;
    fork
      pool_full_ring(4, 1);
      pool_full_ring(5, 2);
      pool_full_ring(6, 3);
      ring_cut_by_command(0, 1, 0);
      ring_cut_by_command(1, 2, 0);
      ring_cut_by_command(2, 1, 1);
      ring_cut_by_command(3, 2, 1);
    join
    fork
      pool_exhaustion(7);
      pool_leaks(1);
      pool_abort_after_completion(2);
      begin
        pool_commit_race(3);
        pool_command_frees(3, 0);
      end
      pool_command_frees(4, 1);
      pool_teardown_race(5);
      pool_late_spare(6);
      pool_abort_race(0);
    join
    pool_every_slice();
  endtask


  // LOAD GENERATORS FOR CONTENTION
  // Busy slices receive one-beat C2HData PDUs back to back, one tag lookup per beat.
  bit busy_on [SLICES];
  bit busy_running [SLICES];

  // Consecutive PDUs of a busy slice use different tags, so that every one of them is looked up
  localparam int BUSY_TAGS = 4;

  task automatic busy_slice(int slice, int conn, int tag);
    directed_conn c;
    bit [31:0]    offset;
    if (busy_running[slice]) return;
    busy_running[slice] = 1;
    open_directed(slice, conn, 0, 0, 0, c);
    offset = 0;
    fork
      forever begin
        if (busy_on[slice] && queued_beats(slice) < 3) begin
          void'(c.data_pdu((tag + offset / 8 % BUSY_TAGS) % 2048, offset, 8));
          send(c.take(32));
          offset += 8;
        end else begin
          rx_edge(slice);
        end
      end
    join_none
  endtask

  bit        hammer_on;
  int        hammer_commands;
  int        hammer_worst;
  longint    hammer_total;

  // Host tag registration at the full AXI rate, on tags that no traffic uses. The next entry's registers are
  // written while a command runs, because a command copies them when it starts.
  task automatic tag_hammer(int first_tag, int count);
    int        index;
    bit [63:0] addr;
    bit [31:0] len;
    int        owner_slice;
    int        owner_conn;
    bit        valid;
    index = 0;
    tag_take();
    while (hammer_on) begin
      bit [31:0] data;
      longint    start;
      int        waited;
      if (index == 0) begin
        addr = {random.next(), random.next()};
        len = random.next();
        owner_slice = random.range(0, 7);
        owner_conn = random.range(0, 255);
        valid = random.range(0, 1);
        tag_registers(first_tag, addr, len, owner_slice, owner_conn, valid);
      end
      reg_write(REG_TAG_CMD, 1);
      start = core_cycles;
      begin
        bit [63:0] next_addr;
        bit [31:0] next_len;
        int        next_slice;
        int        next_conn;
        bit        next_valid;
        next_addr = {random.next(), random.next()};
        next_len = random.next();
        next_slice = random.range(0, 7);
        next_conn = random.range(0, 255);
        next_valid = random.range(0, 1);
        tag_registers(first_tag + (index + 1) % count, next_addr, next_len, next_slice, next_conn, next_valid);
        do reg_read(REG_TAG_CMD, data);
        while (data[0] && core_cycles - start < 4000);
        waited = int'(core_cycles - start);
        tags.write(first_tag + index % count, addr, len, owner_slice, owner_conn, valid);
        addr = next_addr;
        len = next_len;
        owner_slice = next_slice;
        owner_conn = next_conn;
        valid = next_valid;
      end
      hammer_commands++;
      hammer_total += waited;
      if (waited > hammer_worst) hammer_worst = waited;
      index++;
    end
    tag_lock = 0;
  endtask

  // R5: host tag commands at the full AXI rate under contention, and the entries they wrote
  task automatic check_hammer();
    $display("MEASURE host tag command at full AXI rate: %0d commands, mean %0d, worst %0d core cycles to idle",
             hammer_commands, hammer_commands > 0 ? hammer_total / hammer_commands : 0, hammer_worst);
    if (hammer_worst > HOST_TAG_WAIT + 64)
      bench_error($sformatf("R5: a host tag command took %0d core cycles to finish, bound %0d", hammer_worst,
                            HOST_TAG_WAIT + 64));
    for (int i = 0; i < 8; i++) tag_read_check(1990 + random.range(0, 49));
  endtask

  // One isolated header on an idle slice; returns the cycles to its first placement write
  task automatic measure_header(directed_conn c, int tag, bit [31:0] offset, output int cycles);
    segment_item item;
    int          start;
    int          header_end;
    start = c.data_pdu(tag, offset, c.protocol ? 12 : 4);
    header_end = start + c.header_size() - c.sent;
    item = c.take(c.left());
    item.mark_beat = (header_end - 1) / 32;
    latency_armed[c.slice] = 1;
    send(item);
    while (!item.accepted) rx_edge(item.slice);
    for (int i = 0; i < 200 && latency_armed[c.slice]; i++) @(posedge core_clk);
    if (latency_armed[c.slice]) begin
      latency_armed[c.slice] = 0;
      bench_error($sformatf("pl%0d: no placement write within 200 cycles of a header", c.slice));
      cycles = 999;
      return;
    end
    if (rx_mark_pl_busy[c.slice]) bench_note($sformatf("pl%0d: placement channel busy at the header", c.slice));
    cycles = latency_samples[c.slice][$];
  endtask

  // Sends a segment on a quiet slice and returns the core cycles from the acceptance of one of its beats to the
  // slice's next placement write valid
  task automatic timed_send(segment_item item, int mark_beat, output int cycles);
    int slice;
    slice = item.slice;
    item.mark_beat = mark_beat;
    latency_armed[slice] = 1;
    send(item);
    while (!item.accepted) rx_edge(slice);
    for (int i = 0; i < 200 && latency_armed[slice]; i++) @(posedge core_clk);
    if (latency_armed[slice]) begin
      latency_armed[slice] = 0;
      bench_error($sformatf("pl%0d: no placement write within 200 cycles of a segment", slice));
      cycles = 999;
      return;
    end
    cycles = latency_samples[slice][$];
  endtask

  // Header-to-placement bound of a slice, running or stopped. Slices 0 to 3 pass the relay.
  function automatic int placement_bound(int slice, bit contended);
    return (contended ? PLACEMENT_BOUND : PLACEMENT_IDLE) + (slice < 4 ? 1 : 0);
  endfunction

  // TEST: FRAMING AND RING CASES
  // Each case draws on a source of its own, so that neither its stimulus nor that of the run it joins depends
  // on the other's timing.
  task automatic open_case(random_source source, int slice, int conn, bit protocol, bit header_digest,
                           bit data_digest, output directed_conn handle);
    bit [31:0] seq;
    seq = source.chance(25) ? 32'hFFFFFFFF - source.range(0, 400) : source.next();
    ctx_open(slice, conn, seq, protocol, header_digest, data_digest);
    handle = new(slice, conn, protocol, header_digest, data_digest, seq, source);
  endtask

  task automatic case_tag(random_source source, int slice, int conn, longint unsigned len, output int tag);
    bit [63:0] base;
    tag = next_tag;
    next_tag = (next_tag + 1) % 2048;
    base = next_buffer + 64'(source.range(0, 31));
    next_buffer += (len + 64'h2000) & ~64'hFFF;
    tag_write(tag, base, 32'(len), slice, conn);
  endtask

  // iSCSI header with TotalAHSLength above 2 whose 8th byte ends a segment
  task automatic framing_ahs_cut(int slice);
    random_source source;
    directed_conn c;
    directed_conn others [64];
    int           tag;
    int           ahs;
    int           first;
    bit [31:0]    left;
    bit [191:0]   row;
    byte_queue_t  pdu;
    source = new(name_seed("framing ahs cut"));
    ahs = source.range(3, 20);
    open_case(source, slice, 99, 1, 0, 0, c);
    case_tag(source, slice, 99, 64'h1000, tag);
    pdu = pdu_builder::iscsi(source, 8'h25, ahs, 0, 0, pdu_builder::fill(source, 50),
                             {21'(source.next()), 11'(tag)}, 0, 0, 0);
    left = pdu.size() - 8;
    void'(c.add(pdu));
    void'(c.data_pdu(tag, 0, 40));
    first = source.range(1, 7);
    send(c.take(first));
    send(c.take(8 - first));
    wait_slice_quiet(slice, 3000, "AHS header cut at byte 8");

    // SKIP row holding the bytes left
    ctx_read(slice, 99, row);
    if (row[66:64] != 3'd5 || row[88:67] != left[21:0] || row[98:89] != left[31:22])
      bench_error($sformatf("slice %0d conn 99: AHS %0d header cut at byte 8 leaves section %0d, %0d bytes left (offset field 0x%0h), expected SKIP with %0d",
                            slice, ahs, row[66:64], row[88:67], row[110:89], left));

    // other connections' partial headers take every pool slot, and one of them completes
    for (int k = 0; k < 64; k++) begin
      open_case(source, slice, 100 + k, 0, 0, 0, others[k]);
      void'(others[k].control_pdu(8'h05, 0));
    end
    for (int k = 0; k < 64; k++) send(others[k].take(source.range(1, 20)));
    wait_slice_quiet(slice, 4000, "partial headers of 64 connections");
    send(others[0].take(others[0].left()));
    wait_slice_quiet(slice, 3000, "one partial header completed");

    send(c.take(c.left()));
    wait_slice_quiet(slice, 3000, "Data-In after the AHS header");
  endtask

  // Corrupt length fields under a failing header digest
  task automatic framing_corrupt_headers(int slice);
    random_source source;
    directed_conn conns [4];
    int           tags [4];
    byte_queue_t  pdu;
    int           start;
    source = new(name_seed("framing corrupt headers"));
    for (int k = 0; k < 4; k++) begin
      open_case(source, slice, 110 + k, k >= 2, 1, source.chance(50), conns[k]);
      case_tag(source, slice, 110 + k, 64'h1000, tags[k]);
    end

    // C2HData with PDO 28 turned into 12
    pdu = pdu_builder::nvme(source, 8'h07, 24, 1, conns[0].data_digest, pdu_builder::fill(source, 40), 0,
                            {5'(source.next()), 11'(tags[0])}, 0, 0, 0);
    pdu[3] ^= 8'h10;
    void'(conns[0].add(pdu));
    void'(conns[0].data_pdu(tags[0], 40, 30));
    send(conns[0].take(conns[0].left()));

    // CapsuleResp with PLEN 28 turned into 24
    pdu = pdu_builder::nvme(source, 8'h05, 24, 1, conns[1].data_digest, pdu_builder::fill(source, 0), 0,
                            16'(source.next()), 0, 0, 0);
    pdu[4] ^= 8'h04;
    void'(conns[1].add(pdu));
    void'(conns[1].data_pdu(tags[1], 0, 30));
    send(conns[1].take(conns[1].left()));

    // iSCSI Data-In with 3 AHS words, SCSI Response with 4 cut inside its header
    void'(conns[2].add(pdu_builder::iscsi(source, 8'h25, 3, 1, conns[2].data_digest,
                                          pdu_builder::fill(source, 20), {21'(source.next()), 11'(tags[2])},
                                          0, 1, 0)));
    void'(conns[2].data_pdu(tags[2], 20, 30));
    send(conns[2].take(conns[2].left()));
    start = conns[3].add(pdu_builder::iscsi(source, 8'h21, 4, 1, conns[3].data_digest,
                                            pdu_builder::fill(source, 12), source.next(), 0, 1, 0));
    void'(conns[3].data_pdu(tags[3], 0, 30));
    send(conns[3].take(start + source.range(9, 60)));
    send(conns[3].take(conns[3].left()));
    wait_slice_quiet(slice, 3000, "corrupt headers");

    // closed contexts, and later segments dropped
    for (int k = 0; k < 4; k++) ctx_check(slice, 110 + k);
    void'(conns[0].data_pdu(tags[0], 70, 20));
    send(conns[0].take(conns[0].left()));
    void'(conns[3].data_pdu(tags[3], 30, 20));
    send(conns[3].take(conns[3].left()));
    wait_slice_quiet(slice, 3000, "after corrupt headers");
  endtask

  // C2HTermReq without digests, then a C2HData
  task automatic framing_term_req(int slice);
    random_source source;
    directed_conn plain;
    directed_conn digests;
    int           tags [2];
    int           start;
    source = new(name_seed("framing term req"));
    open_case(source, slice, 120, 0, 0, 0, plain);
    open_case(source, slice, 121, 0, 1, 1, digests);
    case_tag(source, slice, 120, 64'h1000, tags[0]);
    case_tag(source, slice, 121, 64'h1000, tags[1]);
    void'(plain.add(pdu_builder::nvme_term_req(source, pdu_builder::fill(source, source.range(8, 128)))));
    void'(plain.data_pdu(tags[0], 0, 64));
    send(plain.take(plain.left()));
    start = digests.add(pdu_builder::nvme_term_req(source, pdu_builder::fill(source, 128)));
    void'(digests.data_pdu(tags[1], 0, 64));
    send(digests.take(start + 24 + source.range(1, 100)));
    send(digests.take(digests.left()));
    wait_slice_quiet(slice, 3000, "C2HTermReq");
  endtask

  // C2HTermReq of HLEN 8 on a connection with the header digest on, whole or cut after 1, 2, 9, 10 or 11 bytes,
  // each followed by a C2HData. A handled type whose HLEN is not 24 is reserved on every path, so CNT_RESERVED
  // counts each one. HLEN 12 to 60 with the header digest on, and HLEN 8 with it off, are the controls.
  task automatic framing_term_req_reserved(int slice);
    random_source source;
    directed_conn c [2];
    int           tags [2];
    int           cuts [8];
    bit [31:0]    offset [2];
    source = new(name_seed("framing term req reserved"));
    open_case(source, slice, 122, 0, 1, source.chance(50), c[0]);
    open_case(source, slice, 123, 0, 0, 0, c[1]);
    case_tag(source, slice, 122, 64'h1000, tags[0]);
    case_tag(source, slice, 123, 64'h1000, tags[1]);
    offset = '{0, 0};
    cuts = '{0, 1, 2, 9, 10, 11, 0, 0};
    foreach (cuts[form]) begin
      string       name;
      int          d;
      bit [31:0]   counted;
      bit [31:0]   now_counted;
      int unsigned modeled_count;
      d = form == 7 ? 1 : 0;
      name = form == 6 ? "C2HTermReq of HLEN 12 to 60 with the header digest on" :
             form == 7 ? "C2HTermReq of HLEN 8 with the header digest off" :
             form == 0 ? "C2HTermReq of HLEN 8 with the header digest on, whole" :
             $sformatf("C2HTermReq of HLEN 8 with the header digest on, cut after %0d byte%s", cuts[form],
                       cuts[form] == 1 ? "" : "s");
      reg_read(window(slice, WIN_COUNTERS + 8'(4 * CNT_RESERVED)), counted);
      modeled_count = models[slice].counts[CNT_RESERVED];

      // PLEN 8 to 67 over the first four forms
      for (int k = 0; k < 15; k++) begin
        byte_queue_t pdu;
        int          header_len;
        int          plen;
        header_len = form != 6 ? 8 : k < 14 ? 12 + 3 * k : 60;
        plen = form != 6 ? 8 + (4 * k + form) % 60 : header_len + source.range(0, 20);
        pdu = pdu_builder::fill(source, plen);
        pdu[0] = 8'h03;
        pdu[2] = 8'(header_len);
        pdu[3] = 8'd0;
        pdu_builder::put_le32(pdu, 4, plen);
        void'(c[d].add(pdu));
        void'(c[d].data_pdu(tags[d], offset[d], 8));
        offset[d] += 8;
        if (cuts[form] > 0) send(c[d].take(cuts[form]));
        send(c[d].take(c[d].left()));
      end
      wait_slice_quiet(slice, 3000, name);
      reg_read(window(slice, WIN_COUNTERS + 8'(4 * CNT_RESERVED)), now_counted);
      if (now_counted - counted != models[slice].counts[CNT_RESERVED] - modeled_count)
        bench_error($sformatf("%s: CNT_RESERVED of slice %0d rose by %0d for 15 PDUs, expected %0d", name, slice,
                              now_counted - counted, models[slice].counts[CNT_RESERVED] - modeled_count));
    end
  endtask

  // B's control PDU takes the slot after A's CapsuleResp although its first segment ends with its header or inside
  // the gap before its data, and A's next CapsuleResp comes between B's two segments. Each slice takes two of B's
  // four digest settings, each with three of the four forms (the C2HTermReq with the data digest on). The host keeps
  // every slot until B's CTRL event, so a write of B's data into A's slot is caught as such. A failed variant starts
  // the slice over, and the next one opens its connections again.
  task automatic ring_slot_after_cut(int slice, int first_digests);
    random_source source;
    directed_conn a;
    directed_conn b [4];
    int           lengths [3];
    string        forms [4];
    source = new(name_seed($sformatf("ring slot after cut %0d", first_digests)));
    lengths = '{1, 0, 150};
    lengths[1] = source.range(2, 149);
    forms = '{"CapsuleResp cut after its header", "CapsuleResp cut after its header before a gap",
              "CapsuleResp cut inside the gap", "C2HTermReq cut after its header"};
    for (int variant = 0; variant < 6; variant++) begin
      string       rule;
      byte_queue_t data;
      int          digests;
      int          form;
      int          pad;
      int          cut;
      int          failures;
      digests = first_digests + variant / 3;
      form = variant % 3;
      if (digests % 2 == 1 && form > 0) form++;
      if (a == null) begin
        open_case(source, slice, 130, 0, 0, 0, a);
        for (int k = first_digests; k < first_digests + 2; k++)
          open_case(source, slice, 131 + k, 0, 1'(k / 2), 1'(k % 2), b[k]);
      end
      data = pdu_builder::fill(source, lengths[(digests + variant) % 3]);
      pad = form == 1 || form == 2 ? source.range(2, 8) : 0;
      cut = form == 3 ? 24 : b[digests].header_size() + (form == 2 ? source.range(1, pad - 1) : 0);
      rule = $sformatf("ring slot, %s, header digest %0d, data digest %0d, %0d data bytes", forms[form], digests / 2,
                       digests % 2, data.size());
      failures = errors + memory.errors;
      for (int i = 0; i < 4000 && ring_released[slice] != models[slice].ring_prod; i++) @(posedge core_clk);
      ring_slice_hold[slice] = 1;

      void'(a.control_pdu(8'h05, 0));
      send(a.take(a.left()));
      if (form == 3) void'(b[digests].add(pdu_builder::nvme_term_req(source, data)));
      else void'(b[digests].add(pdu_builder::nvme(source, 8'h05, 24, 1'(digests / 2), 1'(digests % 2), data, pad,
                                                  16'(source.next()), source.next(), 0, 0)));
      send(b[digests].take(cut));
      void'(a.control_pdu(8'h05, 0));
      send(a.take(a.left()));
      wait_slice_events(slice, 2000, rule);
      expect_row(slice, b[digests].conn, rule);

      send(b[digests].take(b[digests].left()));
      for (int i = 0; i < 1500 && !slice_quiet(slice); i += 8) core_wait(8);
      ring_slice_hold[slice] = 0;
      if (errors + memory.errors != failures || !slice_quiet(slice)) begin
        slice_over(slice, rule);
        a = null;
      end
    end
  endtask

  // Control PDU waiting for its next segment while another connection fills the ring, with that connection's
  // two PDUs in one segment or in two. A holds the older slot, which the host releases first, so B's second PDU
  // always finds the ring full and is refused from its first byte. The bench delivers the refused bytes again.
  task automatic ring_waiting_control(int slice, bit together);
    random_source  source;
    directed_conn  a;
    directed_conn  b;
    segment_item   a_head;
    segment_item   b_first;
    segment_item   b_last;
    segment_item   a_rest;
    int            refusals_before;
    int            follow_before;
    source = new(name_seed($sformatf("ring waiting control %0d", together)));
    open_case(source, slice, 12, 1, 0, 0, a);
    open_case(source, slice, 13, 0, 0, 0, b);
    for (int i = 0; i < 4000 && ring_released[slice] != models[slice].ring_prod; i++) @(posedge core_clk);

    // A: SCSI Response of 124 bytes cut 16 bytes after its header. B: two CapsuleResp.
    void'(a.control_pdu(8'h21, 76));
    void'(b.control_pdu(8'h05, 0));
    void'(b.control_pdu(8'h05, 0));
    a_head = a.take(64);
    b_first = together ? null : b.take(24);
    b_last = b.take(together ? 48 : 24);
    a_rest = a.take(a.left());
    refusals_before = ring_full_refusals[slice];
    follow_before = ring_follow_refusals[slice];
    send(a_head);
    if (!together) send(b_first);
    send(b_last);
    send(a_rest);
    wait_slice_quiet(slice, 6000, "control PDU waiting with a full ring");
    if (ring_full_refusals[slice] == refusals_before)
      bench_error($sformatf("ring of slice %0d: no control PDU refused for a full ring", slice));

    // the rx port takes segments again
    void'(a.control_pdu(8'h21, 8));
    void'(b.control_pdu(8'h05, 0));
    send(a.take(a.left()));
    send(b.take(b.left()));
    wait_slice_quiet(slice, 3000, "after the full ring");
    $display("MEASURE ring of slice %0d: %0d refusals for a full ring, %0d behind them", slice,
             ring_full_refusals[slice] - refusals_before, ring_follow_refusals[slice] - follow_before);
  endtask

  // Runs of back-to-back control PDUs in long segments, offered on every rx cycle with the output ports ready.
  // A slice sends one event every four cycles, and when all slices run each gets an eighth of the port's one
  // event a cycle. A first PDU longer by the given shift moves the later PDU boundaries against the pieces.
  task automatic control_run(int slice, int conn, bit [7:0] code, int data_len, int shift, int sharing, int window,
                             output real measured, output real expected);
    directed_conn c;
    int           size;
    int           needed;
    random_source source;
    source = new(name_seed($sformatf("control run %0d %0d", slice, conn)));
    open_case(source, slice, conn, 0, 0, 0, c);
    size = 24 + data_len;
    needed = ((200 + window) * period_ps / RX_PERIOD_PS + 32) * 32;
    void'(c.control_pdu(code, data_len + shift));
    for (int k = 0; k < needed / size + 1; k++) void'(c.control_pdu(code, data_len));
    while (c.left() > 0) send(c.take(8 * source.range(1024, 2048)));

    // window after the pipeline has filled
    core_wait(200);
    rx_offered[slice] = 0;
    rx_accepted[slice] = 0;
    rx_counting[slice] = 1;
    core_wait(window);
    rx_counting[slice] = 0;
    if (queued_beats(slice) == 0) bench_error($sformatf("control run on slice %0d: the run ended inside the window", slice));
    measured = 100.0 * real'(rx_accepted[slice]) / real'(rx_offered[slice]);
    expected = 100.0 * real'(size) * RX_PERIOD_PS / (32.0 * real'(sharing > EVENT_CYCLES ? sharing : EVENT_CYCLES) *
                                                     period_ps);
    if (expected > 100.0) expected = 100.0;
    $display("MEASURE control run of %0d-byte PDUs on slice %0d: %0d of %0d offered beats taken (%0.2f%%), the Event rate gives %0.2f%%",
             size, slice, rx_accepted[slice], rx_offered[slice], measured, expected);

    // two beats of the window either way
    if (real'(rx_accepted[slice]) < expected / 100.0 * real'(rx_offered[slice]) - 2.0)
      bench_error($sformatf("control run of %0d-byte PDUs on slice %0d: %0.2f%% of offered beats taken, the specification gives %0.2f%%",
                            size, slice, measured, expected));
    wait_slice_quiet(slice, 12000, "control run");
  endtask

  task automatic control_rates();
    real measured [SLICES];
    real expected [SLICES];
    real lowest;
    int  finished;
    ring_release_min = 1;
    ring_release_max = 2;
    for (int s = 0; s < SLICES; s++) ring_setup(s, 64'h0000_B000_0000_0000 + 64'h100_0000 * s, 12);
    fork
      control_run(4, 30, 8'h09, 36, 0, 1, 1000, measured[4], expected[4]);
      control_run(5, 30, 8'h05, 0, 0, 1, 1000, measured[5], expected[5]);
    join

    // 72-byte PDUs on every slice, each boundary and offset-8 cut inside a piece
    finished = 0;
    for (int s = 0; s < SLICES; s++) begin
      fork
        automatic int slice = s;
        begin
          control_run(slice, 31, 8'h09, 48, 4, SLICES, 1000, measured[slice], expected[slice]);
          finished++;
        end
      join_none
    end
    while (finished < SLICES) core_wait(16);
    lowest = 100.0;
    foreach (measured[s]) if (measured[s] < lowest) lowest = measured[s];
    $display("MEASURE control runs of 72-byte PDUs on all slices: worst %0.2f%% of offered beats taken", lowest);
    ring_release_min = 4;
    ring_release_max = 40;
  endtask

  // TEST: LATENCY
  task automatic latency_stopped(directed_conn conns [SLICES], int tags [SLICES]);
    int worst;
    worst = 0;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        int cycles;
        wait_quiet(4000, "before stopped-slice header");
        core_wait(20 + random.range(0, 7));
        repeat (random.range(0, 2)) rx_edge(s);
        measure_header(conns[s], tags[s], round * 64, cycles);
        if (cycles > worst) worst = cycles;
        if (cycles > placement_bound(s, 1))
          bench_error($sformatf("R1: stopped slice %0d placed %0d cycles after the header, bound %0d", s, cycles,
                                placement_bound(s, 1)));
      end
    end
    $display("MEASURE stopped slice header to placement: worst %0d cycles (bound %0d, %0d in the south row)", worst,
             placement_bound(4, 1), placement_bound(0, 1));
  endtask

  task automatic latency_contended(directed_conn conns [SLICES], int tags [SLICES], int busy_tags [SLICES],
                                   int rounds);
    int worst;
    worst = 0;
    for (int s = 0; s < SLICES; s++) busy_slice(s, 200, busy_tags[s]);
    hammer_on = 1;
    fork
      tag_hammer(1990, 50);
    join_none
    for (int round = 0; round < rounds; round++) begin
      for (int m = 0; m < SLICES; m++) begin
        int cycles;
        for (int s = 0; s < SLICES; s++) busy_on[s] = s != m;
        core_wait(60);
        wait_slice_quiet(m, 6000, "measured slice idle");
        core_wait(random.range(0, 9));
        measure_header(conns[m], tags[m], 4096 + round * 64 + m, cycles);
        if (cycles > worst) worst = cycles;
        if (cycles > placement_bound(m, 1))
          bench_error($sformatf("R1: slice %0d placed %0d cycles after the header under contention, bound %0d", m,
                                cycles, placement_bound(m, 1)));
      end
    end
    hammer_on = 0;
    for (int s = 0; s < SLICES; s++) busy_on[s] = 0;
    wait_quiet(8000, "after contention");
    $display("MEASURE contended header to placement: worst %0d cycles (bound %0d, %0d in the south row), host tag commands %0d, worst %0d cycles",
             worst, placement_bound(4, 1), placement_bound(0, 1), hammer_commands, hammer_worst);
  endtask

  // R4: the slice drains a stored pattern at one piece a cycle plus one cycle for each PDU start inside a piece
  task automatic pattern_cycles(string name, int slice, segment_item items [$], int expected, int writes);
    realtime start;
    int      measured;
    longint  writes_before;
    wait_quiet(4000, "before pattern");
    pl_ready_hold[slice] = 1;
    core_wait(2);
    writes_before = pl_writes[slice];
    foreach (items[i]) send(items[i]);
    while (!items[items.size() - 1].accepted) rx_edge(slice);
    core_wait(60);
    @(posedge core_clk);
    pl_ready_hold[slice] = 0;
    @(posedge core_clk);
    start = $realtime;
    wait_slice_quiet(slice, 3000, name);
    measured = int'((pl_last_time[slice] - start) * 1000.0 + 0.5) / period_ps + 1;
    if (pl_writes[slice] - writes_before != writes)
      bench_note($sformatf("R4 %s: %0d placement writes where %0d were planned", name, pl_writes[slice] - writes_before,
                           writes));
    $display("MEASURE R4 %s: %0d cycles from pl_ready to the last write, rule gives %0d", name, measured, expected);
    if (measured > expected + 2)
      bench_error($sformatf("R4 %s: %0d cycles, the throughput rule allows %0d (+2 for the output stage)", name,
                            measured, expected));
  endtask

  // Cycles that the throughput rule gives for segments of one connection cut from the stream at pdu_starts:
  // a cycle a piece, one for each PDU start and each header offset 8 inside a piece, and one context read.
  function automatic int rule_cycles(segment_item items [$], int first_offset, int pdu_starts [$]);
    int cycles;
    int offset;
    cycles = 1;
    offset = first_offset;
    foreach (items[k]) begin
      int finish;
      finish = offset + items[k].bytes.size();
      for (int beat = offset; beat < finish; beat += 32)
        cycles += (finish - beat > PIECE_BYTES && PIECE_BYTES < 32) ? 2 : 1;
      foreach (pdu_starts[p]) begin
        int start;
        start = pdu_starts[p];
        if (start > offset && start < finish && (start - offset) % PIECE_BYTES != 0) cycles++;
        if (start + 8 >= offset && start + 8 < finish && (start + 8 - offset) % PIECE_BYTES != 0) cycles++;
      end
      offset = finish;
    end
    return cycles;
  endfunction

  task automatic latency_patterns(int slice);
    directed_conn c;
    directed_conn d;
    directed_conn e;
    segment_item  items [$];
    int           starts [$];
    int           tag;
    bit [63:0]    base;
    int           start;

    // several PDUs in a beat: four 8-byte reserved PDUs, then a response with one 8-byte PDU
    open_directed(slice, 90, 0, 0, 0, c);
    items.delete();
    starts.delete();
    for (int beat = 0; beat < 8; beat++) begin
      if (beat % 2 == 0) for (int k = 0; k < 4; k++) starts.push_back(c.raw_pdu(8'h0C, 8, 0));
      else begin
        starts.push_back(c.control_pdu(8'h05, 0));
        starts.push_back(c.raw_pdu(8'h0C, 8, 0));
      end
    end
    items.push_back(c.take(c.left()));
    pattern_cycles("several PDUs in a beat", slice, items, rule_cycles(items, 0, starts), 4);

    // header, digest and data in one beat
    open_directed(slice, 91, 0, 1, 0, d);
    buffer_tag(slice, 91, 64'h1000, tag, base);
    items.delete();
    starts.delete();
    for (int k = 0; k < 8; k++) starts.push_back(d.data_pdu(tag, 4 * k, 4));
    items.push_back(d.take(d.left()));
    pattern_cycles("header, digest and data in one beat", slice, items, rule_cycles(items, 0, starts), 8);

    // back-to-back one-beat segments of one connection
    open_directed(slice, 92, 1, 1, 1, e);
    buffer_tag(slice, 92, 64'h1000, tag, base);
    start = e.data_pdu(tag, 0, 2000);
    send(e.take(52 + 64));
    wait_quiet(4000, "before one-beat segments");
    items.delete();
    starts.delete();
    for (int k = 0; k < 8; k++) items.push_back(e.take(32));
    pattern_cycles("one-beat segments", slice, items, rule_cycles(items, 52 + 64, starts), 8);
    send_rest(e, 1448);
    wait_quiet(4000, "after patterns");
  endtask

  // A long run of back-to-back small PDUs on one slice, offered on every rx cycle with ev_ready high. Every PDU
  // raises an event and nothing may be lost or reordered. A PDU costs a cycle a piece, one for its boundary and one
  // for its offset-8 cut, a control PDU one more for its header write, and never less than the slice's cycles for
  // one event. The slice must take at least the share of beats that this cost gives.
  task automatic small_pdu_run(int slice, bit control, bit header_digest, output real measured, output real expected);
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    int           size;
    int           per_segment;
    real          cost;
    open_directed(slice, 150 + slice, 0, header_digest, 0, c);
    size = 24 + (header_digest ? 4 : 0) + (control ? 0 : 8);
    per_segment = 1448 / size;
    if (!control) buffer_tag(slice, 150 + slice, 64'h1000, tag, base);
    // enough segments to keep the port offered beyond the measurement
    for (int k = 0; k < (control ? 6 : 9) * per_segment; k++) begin
      if (control) void'(c.control_pdu(8'h05, 0));
      else void'(c.data_pdu(tag, 8 * k, 8));
    end
    wait_slice_quiet(slice, 3000, "before small PDUs");
    send_rest(c, per_segment * size);

    // measure once the event queue and the FIFO have filled
    core_wait(300);
    rx_offered[slice] = 0;
    rx_accepted[slice] = 0;
    rx_counting[slice] = 1;
    core_wait(800);
    rx_counting[slice] = 0;
    measured = 100.0 * real'(rx_accepted[slice]) / real'(rx_offered[slice]);
    cost = real'(size) / PIECE_BYTES + (control ? 3.0 : 2.0);
    if (cost < EVENT_CYCLES) cost = EVENT_CYCLES;
    expected = 100.0 * real'(size) * RX_PERIOD_PS / (32.0 * cost * period_ps);
    if (expected > 100.0) expected = 100.0;
    $display("MEASURE small %s PDUs of %0d bytes on slice %0d: %0d of %0d offered beats taken (%0.2f%%), %0.2f cycles a PDU give %0.2f%%",
             control ? "control" : "data", size, slice, rx_accepted[slice], rx_offered[slice], measured, cost, expected);
    if (queued_beats(slice) == 0) bench_error("event_rate_small_control: the run ended inside the measurement");
    wait_slice_quiet(slice, 6000, "small PDUs");
  endtask

  // NVMe/TCP CapsuleResp PDUs of 24 and 28 bytes, and C2HData PDUs of 32 bytes
  real aligned_control_rate;   // share of beats taken for 24-byte CapsuleResps aligned to the pieces

  task automatic event_rate_small_control();
    real measured [3];
    real expected [3];
    // the host releases ring slots at once, so that a full ring never holds the slices
    ring_release_min = 1;
    ring_release_max = 2;
    fork
      small_pdu_run(0, 1, 0, measured[0], expected[0]);
      small_pdu_run(5, 1, 1, measured[1], expected[1]);
      small_pdu_run(6, 0, 0, measured[2], expected[2]);
    join
    ring_release_min = 4;
    ring_release_max = 40;
    for (int k = 0; k < 3; k++) begin
      // a beat or two of the window either way
      if (measured[k] < expected[k] - 1.0)
        bench_error($sformatf("event_rate_small_control: %0.2f%% of offered beats taken, the rate of the run gives %0.2f%%",
                              measured[k], expected[k]));
    end
    $display("FIGURE small_control_rate_pct %0d", $rtoi(measured[0]));
    $display("FIGURE small_data_rate_pct %0d", $rtoi(measured[2]));
    aligned_control_rate = measured[0] / 100.0;
  endtask

  // 3,500 CapsuleResps of 24 bytes on one connection, offered on every rx cycle with the output ports ready and a
  // ring of 4,096 slots. The event port holds them to one every four core cycles wherever their boundaries fall
  // in the pieces: behind a 28-byte R2T in segments of 7,200 bytes, without the R2T, and behind it in segments of
  // 8 KB to 64 KB cut anywhere. Each form runs on a slice of its own.
  localparam int CAPSULE_RUN    = 3500;
  localparam int CAPSULE_WINDOW = 12000;   // core cycles measured, from 400 after the first segment

  task automatic capsule_rate(int slice, int form);
    string        name;
    random_source source;
    directed_conn c;
    real          measured;
    real          bound;
    name = form == 0 ? "behind a 28-byte R2T in segments of 7,200 bytes" :
           form == 1 ? "in segments of 7,200 bytes" : "behind a 28-byte R2T in segments of 8 KB to 64 KB";
    source = new(name_seed({"capsule rate ", name}));
    for (int conn = 0; conn < 256; conn++) if (models[slice].conns[conn].open) ctx_close(slice, conn);
    ring_setup(slice, 64'h0000_C000_0000_0000 + 64'h100_0000 * slice, 12);
    open_case(source, slice, 40, 0, 0, 0, c);
    if (form != 1) void'(c.control_pdu(8'h09, 4));
    for (int k = 0; k < CAPSULE_RUN; k++) void'(c.control_pdu(8'h05, 0));
    while (c.left() > 0) send(c.take(form == 2 ? source.range(8192, 65535) : 7200));

    core_wait(400);
    rx_offered[slice] = 0;
    rx_accepted[slice] = 0;
    rx_counting[slice] = 1;
    core_wait(CAPSULE_WINDOW);
    rx_counting[slice] = 0;
    if (queued_beats(slice) == 0) bench_error($sformatf("CapsuleResp run %s: the run ended inside the window", name));
    measured = real'(rx_accepted[slice]) / real'(rx_offered[slice]);
    bound = 24.0 * RX_PERIOD_PS / (32.0 * EVENT_CYCLES * period_ps);
    $display("MEASURE CapsuleResp run %s on slice %0d: %0d of %0d offered beats taken, %0.4f of line rate (bound %0.3f, aligned run %0.4f)",
             name, slice, rx_accepted[slice], rx_offered[slice], measured, bound, aligned_control_rate);

    // two beats of the window either way
    if (real'(rx_accepted[slice]) < bound * real'(rx_offered[slice]) - 2.0)
      bench_error($sformatf("CapsuleResp run %s on slice %0d: %0.4f of line rate, the event port allows %0.3f", name,
                            slice, measured, bound));
    wait_slice_quiet(slice, 20000, {"CapsuleResp run ", name});
  endtask

  task automatic test_latency();
    directed_conn conns [SLICES];
    int           tags [SLICES];
    int           busy_tags [SLICES];
    int           spare_tag;
    bit [63:0]    base;
    setup_rings(4);
    next_tag = 1000;
    for (int s = 0; s < SLICES; s++) begin
      open_directed(s, 3 + s, s % 2, 1, 0, conns[s]);
      buffer_tag(s, 3 + s, 64'h2_0000, tags[s], base);
      buffer_tag(s, 200, 64'h10_0000, busy_tags[s], base);
      for (int k = 1; k < BUSY_TAGS; k++) buffer_tag(s, 200, 64'h10_0000, spare_tag, base);
      busy_on[s] = 0;
      busy_running[s] = 0;
    end
    latency_stopped(conns, tags);
    latency_contended(conns, tags, busy_tags, 1);
    check_hammer();
    // Slices 0 to 3 place through a relay that holds two more writes while pl_ready is low, so the patterns are
    // timed on a north-row slice.
    latency_patterns(4);
    event_rate_small_control();
    ring_release_min = 1;
    ring_release_max = 2;
    fork
      capsule_rate(1, 0);
      capsule_rate(3, 1);
      capsule_rate(7, 2);
    join
    ring_release_min = 4;
    ring_release_max = 40;
  endtask

  // TEST: ORDER
  // Second review case 2: the ring stalls while full and takes consumer writes meanwhile
  task automatic order_ring_full(int slice);
    directed_conn c;
    bit [31:0]    prod;
    open_directed(slice, 9, 1, 1, 1, c);
    ring_slice_hold[slice] = 1;
    for (int k = 0; k < 6; k++) void'(c.control_pdu(8'h21, 16 * k));
    send_rest(c, 100);
    core_wait(400);
    reg_read(window(slice, WIN_RING_PROD), prod);
    if (prod[12:0] - ring_released[slice] != 2)
      bench_error($sformatf("ring of slice %0d: %0d entries written with 2 slots and none released",
                            slice, prod[12:0] - ring_released[slice]));
    for (int k = 0; k < 4; k++) begin
      core_wait(random.range(50, 300));
      for (int i = 0; i < 3000 && ring_read[slice] <= ring_released[slice]; i++) @(posedge core_clk);
      if (ring_read[slice] <= ring_released[slice]) begin
        bench_error($sformatf("ring of slice %0d: no CTRL event to release", slice));
        break;
      end
      ring_released[slice]++;
      memory.release_ring(slice, ring_released[slice]);
      reg_write(window(slice, WIN_RING_CONS), ring_released[slice] % 8192);
      ring_cons_taken[slice] = ring_released[slice];
    end
    ring_slice_hold[slice] = 0;
    wait_slice_quiet(slice, 4000, "ring full");
  endtask

  // Pipeline model case: one-beat segments of one connection while the FIFO is full
  task automatic order_fifo_full(int slice);
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    int           start;
    open_directed(slice, 11, 0, 1, 1, c);
    buffer_tag(slice, 11, 64'h1_0000, tag, base);
    start = c.data_pdu(tag, 0, 1000);
    start = c.data_pdu(tag, 1000, 40);
    start = c.control_pdu(8'h05, 0);
    start = c.data_pdu(tag, 1040, 300);
    pl_ready_hold[slice] = 1;
    rx_full_cycles[slice] = 0;
    send(c.take(40));
    while (c.left() > 0) send(c.take(random.range(1, 32)));
    core_wait(300);

    // rx_ready is low with a beat waiting only while the FIFO is full
    if (rx_full_cycles[slice] == 0)
      bench_error($sformatf("rx%0d: the FIFO never filled behind the held placement port", slice));
    pl_ready_hold[slice] = 0;
    wait_slice_quiet(slice, 4000, "fifo full");
    ctx_check(slice, 11);
  endtask

  task automatic test_order();
    stream_config cfg;
    setup_rings(1);
    next_tag = 1200;
    cfg = plain_config();
    cfg.percent_control = 70;
    cfg.command_min = 32;
    cfg.command_max = 800;
    cfg.data_max = 300;
    cfg.segment_max = 400;
    ring_release_min = 20;
    ring_release_max = 200;
    for (int s = 2; s < SLICES; s++) begin
      add_connection(s, 70 + s, s % 2, 1, 1, cfg, 1, 64'h1_0000, 5);
      add_connection(s, 90 + s, (s + 1) % 2, 0, 1, cfg, 1, 64'h1_0000, 5);
      pl_ready_percent[s] = 35 + 10 * s;
    end
    ev_ready_percent = 40;
    fork
      begin
        order_ring_full(0);
        ring_waiting_control(0, 0);
      end
      begin
        order_fifo_full(1);
        ring_waiting_control(1, 1);
      end
      run_streams(300000, "order streams");
    join
    context_rows_order();
  endtask

  // TEST: TAGS
  // Second review case 4: invalidation completes only after the writes that used the old entry
  task automatic tags_fence(int slice, int other_tag);
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    bit [31:0]    data;
    realtime      done_time;
    int           start;
    open_directed(slice, 12, 0, 1, 1, c);
    buffer_tag(slice, 12, 64'h1000, tag, base);
    start = c.data_pdu(tag, 0, 192);
    watch_low[slice] = base;
    watch_high[slice] = base + 64'h1000;
    pl_ready_hold[slice] = 1;
    send(c.take(c.left()));
    core_wait(200);
    tag_take();
    tag_command(tag, 0, 0, 0, 0, 0);
    core_wait(200);
    reg_read(REG_TAG_CMD, data);
    if (!data[0]) bench_error("tag invalidation reported done while writes of the old entry wait for pl_ready");
    reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS tag command busy during a fence");

    // a second command while the first is busy ends in SLVERR and leaves the other entry alone
    reg_write(REG_TAG_INDEX, other_tag);
    reg_write(REG_TAG_CMD, 1, RESP_SLVERR);
    pl_ready_hold[slice] = 0;
    do reg_read(REG_TAG_CMD, data);
    while (data[0]);
    memory.fence_done();
    done_time = $realtime;
    begin
      tag_entry old;
      old = tags.entries[tag];
      tags.write(tag, 0, 0, 0, 0, 0);
      retire_entry(old);
    end
    tag_lock = 0;
    tag_read_check(other_tag);
    if (watch_last_time[slice] > done_time || watch_count[slice] == 0)
      bench_error($sformatf("tag invalidation done at %0.3f ns, last write to its buffer at %0.3f ns", done_time,
                            watch_last_time[slice]));
    wait_slice_quiet(slice, 3000, "fence");
    core_wait(50);
    if (watch_last_time[slice] > done_time)
      bench_error("placement into a buffer after its tag invalidation completed");

    // a close waits for the connection's writes in the output buffer
    buffer_tag(slice, 12, 64'h1000, tag, base);
    start = c.data_pdu(tag, 0, 96);
    pl_ready_hold[slice] = 1;
    send(c.take(c.left()));
    core_wait(150);
    reg_write(window(slice, WIN_CTX_CONN), 12);
    models[slice].close(12);
    collect_model(slice);
    reg_write(window(slice, WIN_CTX_CMD), 2);
    core_wait(150);
    reg_read(window(slice, WIN_CTX_CMD), data);
    if (!data[0]) bench_error("close reported done while the connection's writes wait for pl_ready");

    // an open written while the close is busy is ignored, so the connection ends closed
    reg_write(window(slice, WIN_CTX_CMD), 1);
    pl_ready_hold[slice] = 0;
    ctx_wait_idle(slice);
    wait_slice_quiet(slice, 3000, "close fence");
    ctx_check(slice, 12);
  endtask

  // A fence drops the answers that a slice holds for its tag, so a PDU of that tag gets the new entry
  task automatic tags_held_answer(int slice);
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    int           start;
    open_directed(slice, 14, 1, 1, 1, c);
    buffer_tag(slice, 14, 64'h2000, tag, base);

    // buffer moved after the first data bytes of a PDU
    start = c.data_pdu(tag, 0, 600);
    send(c.take(start + c.header_size() + 200 - c.sent));
    wait_slice_quiet(slice, 3000, "answer held in a PDU");
    tag_write(tag, next_buffer + random.range(0, 31), 64'h2000, slice, 14);
    next_buffer += 64'h4000;
    send_rest(c, 160);
    wait_slice_quiet(slice, 3000, "rest of the PDU in the moved buffer");

    // moved again between two PDUs of the command
    tag_write(tag, next_buffer + random.range(0, 31), 64'h2000, slice, 14);
    next_buffer += 64'h4000;
    start = c.data_pdu(tag, 600, 100);
    send(c.take(c.left()));
    wait_slice_quiet(slice, 3000, "next PDU in the moved buffer");

    // invalidated after the first data bytes: the rest is a tag miss
    start = c.data_pdu(tag, 700, 400);
    send(c.take(start + c.header_size() + 100 - c.sent));
    wait_slice_quiet(slice, 3000, "answer held before invalidation");
    tag_write(tag, 0, 0, 0, 0, 0);
    start = c.control_pdu(8'h21, 20);
    send_rest(c, 130);
    wait_slice_quiet(slice, 3000, "rest of the PDU after invalidation");
  endtask

  // A tag write while a south-row slice's writes of the old entry wait for pl_ready. A short pulse of pl_ready moves
  // the slice's own held writes into its relay, where they wait again with the slice's handshakes done. No write
  // into the old buffer may be taken at the port after the host has read the command done.
  localparam int FENCE_DRAIN_BOUND = 40;   // core cycles from pl_ready's return to the read that shows busy clear

  task automatic tag_fence_relay(int slice, int pulse);
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    bit [31:0]    data;
    int           start;
    tag_entry     old;
    realtime      clear_time;
    longint       release_cycle;
    bit           cleared;
    open_directed(slice, 60 + slice, slice % 2, 1, 1, c);
    buffer_tag(slice, 60 + slice, 64'h1000, tag, base);
    start = c.data_pdu(tag, 0, 640);
    watch_low[slice] = base;
    watch_high[slice] = base + 64'h1000;
    watch_count[slice] = 0;
    pl_ready_hold[slice] = 1;
    send(c.take(c.left()));
    core_wait(120);
    if (pl_valid[slice] !== 1'b1) bench_error($sformatf("tag_fence_relay: no write waiting on pl%0d", slice));

    tag_take();
    old = tags.entries[tag];
    tag_command(tag, 0, 0, 0, 0, 0);
    reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS tag command busy while old writes wait for pl_ready");
    @(posedge core_clk);
    pl_ready_hold[slice] = 0;
    core_wait(pulse);
    pl_ready_hold[slice] = 1;

    // the host polls while the relay may still hold old writes
    cleared = 0;
    for (int i = 0; i < 6 && !cleared; i++) begin
      reg_read(REG_TAG_CMD, data);
      cleared = !data[0];
    end
    clear_time = $realtime;
    if (cleared) $display("MEASURE tag_fence_relay pl%0d, pulse of %0d cycles: busy read clear while pl_ready was low", slice,
                          pulse);
    @(posedge core_clk);
    pl_ready_hold[slice] = 0;
    release_cycle = core_cycles;
    if (!cleared) begin
      while (!cleared) begin
        reg_read(REG_TAG_CMD, data);
        cleared = !data[0];
        if (core_cycles - release_cycle > 4000) begin
          bench_error("tag_fence_relay: tag command still busy 4000 cycles after pl_ready returned");
          break;
        end
      end
      clear_time = $realtime;
      $display("MEASURE tag_fence_relay pl%0d, pulse of %0d cycles: busy read clear %0d cycles after pl_ready returned (bound %0d)",
               slice, pulse, core_cycles - release_cycle, FENCE_DRAIN_BOUND);
      if (core_cycles - release_cycle > FENCE_DRAIN_BOUND)
        bench_error($sformatf("tag_fence_relay: busy read clear %0d cycles after pl_ready returned on pl%0d, bound %0d",
                              core_cycles - release_cycle, slice, FENCE_DRAIN_BOUND));
    end
    memory.fence_done();
    tags.write(tag, 0, 0, 0, 0, 0);
    retire_entry(old);
    tag_lock = 0;
    wait_slice_quiet(slice, 3000, "tag_fence_relay");
    core_wait(20);
    if (watch_last_time[slice] > clear_time)
      bench_error($sformatf("tag_fence_relay: pl%0d took a write into the old buffer at %0.3f ns, after the host read the tag write done at %0.3f ns",
                            slice, watch_last_time[slice], clear_time));
    watch_high[slice] = 0;
  endtask

  // A tag write on an entry that no traffic uses, while every slice places more data than its port takes. The fence
  // waits only for writes that the slices had issued when it rose, so it ends although the backlogs never drain.
  task automatic tags_fence_backlog();
    directed_conn c [SLICES];
    int           used [SLICES];
    int           tag;
    bit [63:0]    base;
    bit [31:0]    data;
    longint       start;
    int           waited;
    int           polls;
    tag_entry     old;
    for (int s = 0; s < SLICES; s++) begin
      open_directed(s, 80, s % 2, 0, 1, c[s]);
      buffer_tag(s, 80, 64'h2000, used[s], base);
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < 3; p++) void'(c[s].data_pdu(used[s], 1200 * p, 1200));
      pl_ready_percent[s] = 20;
      send_rest(c[s], 1448);
    end
    core_wait(250);

    tag_take();
    tag = next_tag;
    next_tag = (next_tag + 1) % 2048;
    old = tags.entries[tag];
    tag_command(tag, next_buffer, 64'h1000, 0, 81, 1);
    start = core_cycles;
    polls = 0;
    do begin
      reg_read(REG_TAG_CMD, data);
      polls++;
    end while (data[0] && polls < 400);
    waited = int'(core_cycles - start);
    memory.fence_done();
    tags.write(tag, next_buffer, 64'h1000, 0, 81, 1);
    retire_entry(old);
    next_buffer += 64'h2000;
    tag_lock = 0;
    $display("MEASURE tag write during a placement backlog on every slice: busy clear after %0d core cycles (bound %0d)",
             waited, HOST_TAG_WAIT + 64);
    for (int s = 0; s < SLICES; s++)
      if (queued_beats(s) == 0)
        bench_error($sformatf("tags_fence_backlog: slice %0d took all its beats before the tag write ended", s));
    if (waited > HOST_TAG_WAIT + 64)
      bench_error($sformatf("tags_fence_backlog: a tag write on an unused entry took %0d core cycles behind a placement backlog, bound %0d",
                            waited, HOST_TAG_WAIT + 64));
    for (int s = 0; s < SLICES; s++) pl_ready_percent[s] = 100;
    wait_quiet(6000, "placement backlog");
  endtask

  // Small data PDUs that each use another of six tags, so that every header brings a new answer while the output
  // stage is still placing the PDU before it through the current one. A slow port keeps that placement going.
  task automatic tags_answer_switch(int slice);
    directed_conn c;
    int           used [6];
    bit [63:0]    base;
    open_directed(slice, 90, 0, 1, 1, c);
    for (int k = 0; k < 6; k++) buffer_tag(slice, 90, 64'h1000, used[k], base);
    for (int p = 0; p < 36; p++) void'(c.data_pdu(used[p % 6], 64 * (p / 6), 24 + p % 5 * 9));
    pl_ready_percent[slice] = 30;
    send_rest(c, 1448);
    wait_slice_quiet(slice, 6000, "a new answer for every PDU");
    pl_ready_percent[slice] = 100;
  endtask

  // One tag for each length bit above the 4 MiB data limit, with upper address bits set as well. A west
  // slice (0, 1, 4, 5) and an east slice take their answers through different copies in the spine, and a
  // length bit lost on the way shows as a data range past the buffer (reason 5).
  task automatic tags_wide_entries(int slice);
    directed_conn c;
    int           start;
    open_directed(slice, 40, slice % 2, 1, 1, c);
    for (int b = 22; b < 32; b++) begin
      int        tag;
      bit [63:0] base;
      tag = next_tag;
      next_tag = (next_tag + 1) % 2048;
      base = (64'h1 << (b + 32)) | (64'h1 << (b + 19)) | (next_buffer + random.range(0, 31));
      next_buffer += 64'h1000;
      tag_write(tag, base, 32'h1 << b, slice, 40);
      start = c.data_pdu(tag, 0, 64);
      send(c.take(c.left()));
    end
    wait_slice_quiet(slice, 3000, "wide tag entries");
  endtask

  task automatic test_tags();
    directed_conn conns [SLICES];
    int           tags_used [SLICES];
    int           busy_tags [SLICES];
    int           spare_tag;
    bit [63:0]    base;
    setup_rings(4);
    next_tag = 1400;
    for (int s = 0; s < SLICES; s++) begin
      open_directed(s, 3 + s, s % 2, 1, 0, conns[s]);
      buffer_tag(s, 3 + s, 64'h2_0000, tags_used[s], base);
      buffer_tag(s, 200, 64'h10_0000, busy_tags[s], base);
      for (int k = 1; k < BUSY_TAGS; k++) buffer_tag(s, 200, 64'h10_0000, spare_tag, base);
      busy_running[s] = 0;
    end
    tags_fence(3, tags_used[5]);
    for (int s = 0; s < 4; s++) tag_fence_relay(s, 2 + s % 2);
    tags_fence_backlog();
    tags_answer_switch(2);
    tags_held_answer(6);
    fork
      tags_wide_entries(0);
      tags_wide_entries(2);
    join
    tag_read_check(tags_used[0]);
  endtask


  // TEST: RX RESET
  // R7: an rx reset alone in the middle of a segment aborts it; the engine delivers it again
  task automatic rx_reset_mid_segment(int slice, bit event_queue_full);
    directed_conn c;
    segment_item  item;
    segment_item  again;
    int           tag;
    bit [63:0]    base;
    int           start;
    int           cycles;
    open_directed(slice, 30 + slice, slice % 2, 1, 1, c);
    buffer_tag(slice, 30 + slice, 64'h1_0000, tag, base);
    start = c.data_pdu(tag, 0, 200);
    send(c.take(c.header_size() + 20));
    wait_slice_quiet(slice, 3000, "before rx reset");

    if (event_queue_full) begin
      // the other slices fill the event queue, so that the abort event has to wait for room
      ev_ready_hold = 1;
      for (int s = 0; s < SLICES; s++) begin
        directed_conn filler;
        int           filler_tag;
        if (s == slice) continue;
        open_directed(s, 120, 0, 0, 0, filler);
        buffer_tag(s, 120, 64'h1000, filler_tag, base);
        for (int k = 0; k < 6; k++) void'(filler.data_pdu(filler_tag, 8 * k, 8));
        send(filler.take(filler.left()));
      end
      core_wait(300);
    end

    start = c.data_pdu(tag, 1000, 300);
    again = c.take(c.left());
    item = new(again.slice, again.conn, again.seq);
    item.bytes = again.bytes;
    item.modeled = 0;
    memory.tolerate[slice] = 1;
    send_paused(item, 3);
    core_wait(20);
    expect_aborted(slice, c.conn, c.protocol, item.seq, event_queue_full, item);
    if (event_queue_full) counter_skip[slice][CNT_ABORTED] = 1;
    else models[slice].counts[CNT_ABORTED]++;
    rx_reset_pulse(slice, RX_RESET_MIN);

    // a segment waits on the port through the reset and is taken in its first cycle
    send(again);
    rx_reset_recover(slice, 0, cycles);
    $display("MEASURE rx%0d reset: rx_ready back %0d core cycles after release", slice, cycles);
    if (event_queue_full) begin
      core_wait(100);
      ev_ready_hold = 0;
    end
    wait_slice_quiet(slice, 4000, "after rx reset");
    memory.tolerate[slice] = 0;
  endtask

  // One-beat segments offered from the edge on which rx_rst_n falls, on a stopped slice, with the pin low for
  // exactly its minimum length. The beats taken before rx_ready falls are discarded with the FIFO, rx_ready is low
  // when the pin rises, and the sender delivers the beats again after the reset.
  task automatic reset_min_rx(int slice);
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    int           start;
    int           cycles;
    int           taken;
    open_directed(slice, 45, 0, 0, 0, c);
    buffer_tag(slice, 45, 64'h1000, tag, base);
    for (int k = 0; k < 4; k++) start = c.data_pdu(tag, 8 * k, 8);
    wait_slice_quiet(slice, 3000, "before the reset window");
    core_wait(20);

    rx_edge(slice);
    rx_rst_n[slice] <= 0;
    taken = rx_segments_in[slice];
    for (int k = 0; k < 4; k++) begin
      segment_item item;
      item = c.piece(32 * k, 32);
      item.modeled = 0;
      send(item);
    end
    rx_wait(slice, RX_RESET_MIN);
    rx_queue[slice].delete();
    rx_drop_current(slice);
    rx_rst_n[slice] <= 1;
    rx_edge(slice);
    if (rx_ready[slice] !== 1'b0)
      bench_error($sformatf("rx%0d: rx_ready high at the release of an rx reset of %0d cycles", slice, RX_RESET_MIN));
    rx_reset_recover(slice, rx_segments_in[slice] == taken, cycles);

    send_rest(c, 32);
    wait_slice_quiet(slice, 3000, "after the reset window");
  endtask

  task automatic rx_reset_gated(int slice);
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    int           start;
    int           cycles;
    wait_quiet(4000, "before gated rx reset");
    core_wait(100);
    rx_reset_pulse(slice, RX_RESET_MIN);
    rx_reset_recover(slice, 1, cycles);
    open_directed(slice, 77, 1, 1, 1, c);
    buffer_tag(slice, 77, 64'h1_0000, tag, base);
    start = c.data_pdu(tag, 0, 500);
    start = c.control_pdu(8'h21, 20);
    send_rest(c, 200);
    wait_slice_quiet(slice, 3000, "after gated rx reset");
  endtask

  // Protocol model case: the aborted segment had completed a split header with a failed digest
  task automatic rx_reset_failed_header(int slice);
    directed_conn c;
    directed_conn others [63];
    segment_item  item;
    int           start;
    int           cycles;
    open_directed(slice, 5, 0, 1, 0, c);
    start = c.data_pdu(0, 0, 300, 1);
    send(c.take(10));
    wait_slice_quiet(slice, 2000, "split header held");
    item = c.take(c.left());
    item.modeled = 0;

    // the closed mark is written although the segment is aborted
    models[slice].close(5);
    void'(models[slice].events.pop_back());
    collect_model(slice);
    begin
      expected_event entry;
      bit [127:0]    word;
      word = event_word(EV_HDR_DIGEST, slice, 5, 0, 0, 0, 0, 0, c.base_seq, 0);
      entry = new(word, '1, slice, 5);
      entry.note = "header digest before abort";
      entry.segment = segment_ids;
      pending_events[slice].push_back(entry);
    end
    models[slice].counts[CNT_HDR_DIGEST]++;
    expect_aborted(slice, 5, 0, item.seq, 0);
    models[slice].counts[CNT_ABORTED]++;
    send_paused(item, 2);
    core_wait(40);
    rx_reset_pulse(slice, RX_RESET_MIN);
    rx_reset_recover(slice, 0, cycles);
    wait_slice_quiet(slice, 3000, "failed header aborted");
    ctx_check(slice, 5);

    // the connection is closed and its slot is free: 64 split headers of other connections fit
    begin
      segment_item late;
      late = c.piece(c.sent - 8, 8);
      late.seq = c.base_seq + c.stream.size();
      send(late);
    end
    for (int i = 0; i < 63; i++) begin
      open_directed(slice, 100 + i, 1, 1, 0, others[i]);
      start = others[i].data_pdu(0, 0, 16);
      send(others[i].take(random.range(1, 50)));
    end
    begin
      directed_conn last;
      open_directed(slice, 99, 0, 1, 0, last);
      start = last.data_pdu(0, 0, 16);
      send(last.take(12));
    end
    wait_slice_quiet(slice, 4000, "pool after failed header");
    for (int i = 0; i < 63; i++) ctx_close(slice, 100 + i);
    ctx_close(slice, 99);
    wait_slice_quiet(slice, 3000, "failed header closed");

    // reopened, the connection starts at a PDU boundary with no held bytes
    begin
      int        tag;
      bit [63:0] base;
      open_directed(slice, 5, 0, 1, 0, c);
      buffer_tag(slice, 5, 64'h1000, tag, base);
      start = c.data_pdu(tag, 0, 100);
      send(c.take(10));
      send(c.take(c.left()));
      wait_slice_quiet(slice, 3000, "reopened after failed header");
    end
  endtask

  // A TAIL REFUSED FOR A FULL RING, THEN AN RX RESET
  // W's R2T holds one slot of a ring of two and waits for its next segment, and X's CapsuleResp takes the other.
  // C's segment places a C2HData and then meets the full ring with a CapsuleResp, which is refused from its first
  // byte (reason 8). rx_rst_n falls some core cycles after the segment's last beat is taken and stays low for six
  // rx cycles. By the first rise of rx_ready the engine has seen every refusal of the segments it delivered
  // before the reset, so it delivers the refused bytes again, or the whole segment when none came. Once W's next
  // segment has let the host release the ring, C's CapsuleResp must reach it.
  localparam int TAIL_POINTS = 80;   // core cycles from the last beat to the fall, 0 to 79

  task automatic rx_reset_ring_tail(int slice, int first, int step);
    random_source source;
    directed_conn w;
    directed_conn x;
    directed_conn c;
    int           tag;
    string        outcome [4];       // points by C's refusal: before the fall, after it, none, segment aborted
    source = new(name_seed($sformatf("rx reset ring tail %0d", slice)));
    open_case(source, slice, 20, 0, 0, 0, w);
    open_case(source, slice, 21, 0, 0, 0, x);
    open_case(source, slice, 22, 0, 0, 0, c);
    case_tag(source, slice, 22, 64'h1_0000, tag);
    retry_delay[slice] = -1;
    memory.tolerate[slice] = 1;
    for (int point = first; point < TAIL_POINTS; point += step) begin
      string         rule;
      segment_item   item;
      segment_item   again;
      expected_event aborted;
      placement      data;
      realtime       fall;
      int            refusals;
      int            cycles;
      int            kind;
      bit            refused;
      bit            cut;
      rule = $sformatf("rx reset %0d cycles after a tail refused for a full ring on slice %0d", point, slice);
      wait_ring_released(slice, rule);
      void'(w.control_pdu(8'h09, 100));
      send(w.take(40));
      void'(x.control_pdu(8'h05, 0));
      send(x.take(x.left()));
      wait_slice_events(slice, 3000, rule);

      void'(c.data_pdu(tag, 100 * point, 100));
      void'(c.control_pdu(8'h05, 0));
      item = c.take(c.left());
      expect_aborted(slice, c.conn, 0, item.seq, 1);
      aborted = pending_events[slice][$];
      refusals = refusal_count[slice];
      send(item);

      // The bench looks 1 ps after each rx edge, once the driver has marked the beat taken, and the pin falls
      // 1 ps after the aimed core edge, so that it never meets an edge of either clock in the same time step.
      while (!item.accepted) begin
        rx_edge(slice);
        #0.001;
      end
      fall = rx_done_time[slice] + real'(point * period_ps + 1) / 1000.0;
      if (fall > $realtime) #(fall - $realtime);
      rx_rst_n[slice] = 0;
      rx_wait(slice, 6);
      rx_rst_n[slice] <= 1;

      // what the engine has seen when rx_ready rises, judged once an abort would have been reported
      wait_rx_ready(slice, 600, cycles);
      rx_edge(slice);
      #0.001;
      refused = refusal_count[slice] != refusals;
      core_wait(100);
      cut = 1;
      foreach (pending_events[slice][i]) if (pending_events[slice][i] == aborted) begin
        pending_events[slice].delete(i);
        cut = 0;
        break;
      end
      kind = cut ? 3 : !refused ? 2 : refusal_time[slice] < fall ? 0 : 1;
      outcome[kind] = {outcome[kind], $sformatf(" %0d", point)};
      if (cut && refused)
        bench_error($sformatf("%s: C's segment was aborted and its tail refused as well, so the bytes before the tail are lost",
                              rule));
      if (!cut && !refused)
        bench_error($sformatf("%s: C's refusal for the full ring not reported by the first rise of rx_ready", rule));
      if (cut) begin
        data = new(tags.entries[tag].addr + 100 * point, slice, c.conn, -1);
        repeat (100) data.bytes.push_back(0);
        memory.withdraw(data, 1);
        segment_aborted(slice, item);
      end
      if (refused && retry_kept[slice].size() > 0) begin
        again = retry_kept[slice].pop_front();
      end else begin
        retries_due[slice][c.conn] -= retry_kept[slice].size();
        retry_kept[slice].delete();
        foreach (pending_refusals[slice][i]) if (pending_refusals[slice][i].segment == item.id) begin
          pending_refusals[slice].delete(i);
          break;
        end
        again = new(slice, c.conn, item.seq);
        again.bytes = item.bytes;
      end

      // W's next segment lets the host release the ring, and the engine delivers C's bytes again
      send(w.take(w.left()));
      wait_ring_released(slice, rule);
      send(again);
      wait_slice_quiet(slice, 3000, rule);
      if (models[slice].conns[c.conn].expected != c.base_seq + c.stream.size()) begin
        int lost;
        lost = int'(models[slice].conns[c.conn].expected - c.base_seq);
        bench_error($sformatf("%s: C's CapsuleResp never reached the ring, the connection stopped %0d bytes short",
                              rule, c.stream.size() - lost));
        send(c.piece(lost, c.stream.size() - lost));
        wait_slice_quiet(slice, 3000, rule);
      end
    end
    foreach (outcome[k]) if (outcome[k] == "") outcome[k] = " -";
    $display("MEASURE rx%0d reset after a tail refused for a full ring: refusal before the fall at%s, after it at%s, no refusal at%s, segment aborted at%s",
             slice, outcome[0], outcome[1], outcome[2], outcome[3]);
    retry_delay[slice] = 0;
    memory.tolerate[slice] = 0;
    for (int conn = 20; conn < 23; conn++) ctx_close(slice, conn);
  endtask

  // Every host release of the slice's ring has been written
  task automatic wait_ring_released(int slice, string where);
    for (int i = 0; i < 4000 && ring_cons_taken[slice] != models[slice].ring_prod; i++) @(posedge core_clk);
    if (ring_cons_taken[slice] != models[slice].ring_prod)
      bench_error($sformatf("%s: ring of slice %0d not released (%0d taken, %0d released)", where, slice,
                            models[slice].ring_prod, ring_cons_taken[slice]));
    core_wait(4);
  endtask

  // A slice held by a full ring whose slots never got their events drains once RING_CONS is written up to
  // RING_PROD. A failed case does this before it starts the slice over, and keeps the host's own releases off
  // until the slice has started over.
  task automatic ring_force_release(int slice, string where);
    bit [31:0] prod;
    bit [31:0] released;
    ring_slice_hold[slice] = 1;
    ignore_slice[slice] = 1;
    released = 32'hFFFF_FFFF;
    for (int i = 0; i < 40; i++) begin
      reg_read(window(slice, WIN_RING_PROD), prod);
      if (prod[12:0] == released[12:0] && rx_queue[slice].size() == 0 && rx_current[slice] == null) break;
      reg_write(window(slice, WIN_RING_CONS), prod[12:0]);
      released = prod;
      core_wait(100);
    end
    slice_over(slice, where);
    ring_slice_hold[slice] = 0;
  endtask

  // What the model made of a segment that an rx reset aborted is withdrawn, apart from the events already seen,
  // and the connection stands where the segment found it
  function automatic void segment_aborted(int slice, segment_item item);
    foreach (modeled[slice][i]) begin
      segment_record record;
      record = modeled[slice][i];
      if (record.item != item) continue;
      for (int k = pending_events[slice].size() - 1; k >= 0; k--) begin
        expected_event due;
        due = pending_events[slice][k];
        if (due.segment != item.id || due.optional_event) continue;
        case (due.value[3:0])
          EV_DONE: models[slice].counts[CNT_DONE]--;
          EV_CTRL: models[slice].counts[CNT_CTRL]--;
          default: models[slice].counts[CNT_NOT_PLACED]--;
        endcase
        pending_events[slice].delete(k);
      end
      foreach (record.refusals[k]) drop_refusal(slice, record.refusals[k]);
      if (!record.withdrawn) for (int k = record.marks.size() - 1; k >= 0; k--) ring_entry_cancel(slice, record.marks[k].ring_index);
      models[slice].restore(item.conn, record.start_state);
      models[slice].counts[CNT_ABORTED]++;
      record.withdrawn = 1;
      return;
    end
  endfunction

  // RX RESETS AROUND CONTROL PDUS
  // Each case takes a fresh ring of two slots on a slice of its own and holds rx_rst_n low for six rx cycles,
  // longer than its minimum. A failed case starts its slice over.
  localparam int CUT_RESET_CYCLES = 6;      // rx cycles
  localparam int AFTER_CONTROL_LAST = 60;   // core cycles from the CTRL event to the fall, swept in steps of 10
  localparam int HELD_RELEASE = 3000;       // core cycles that the host keeps X's slots

  task automatic fresh_ring(int slice, string rule);
    ring_setup(slice, memory.ring_base[slice], 1);
    if (models[slice].ring_prod != 0)
      bench_error($sformatf("%s: slice %0d starts at RING_PROD %0d, the case needs a fresh ring", rule, slice,
                            models[slice].ring_prod));
  endtask

  // W's R2T waits in slot 0 with its first 40 bytes. W's next segment brings the R2T's last 84 bytes and then a
  // C2HData of a registered tag. Some core cycles after the R2T's CTRL event has left, while the segment's later
  // beats still arrive, rx_rst_n falls. The context is written back to skip the R2T's last 84 bytes, so the
  // engine's second delivery of the segment passes them with no ring write and no second CTRL event and then
  // places the C2HData. X's next CapsuleResp takes slot 1. The sweep ends at its first failed point.
  task automatic rx_reset_after_control(int slice, int data_len);
    random_source source;
    directed_conn w;
    directed_conn x;
    int           tag;
    bit [31:0]    data_at;
    source = new(name_seed($sformatf("rx reset after a completed control PDU %0d", data_len)));
    fresh_ring(slice, "rx reset after a completed control PDU");
    open_case(source, slice, 240, 0, 0, 0, w);
    open_case(source, slice, 241, 0, 0, 0, x);
    case_tag(source, slice, 240, 64'h40_0000, tag);
    memory.tolerate[slice] = 1;
    data_at = 0;
    for (int offset = 0; offset <= AFTER_CONTROL_LAST; offset += 10) begin
      string         rule;
      segment_item   item;
      segment_item   rest;
      segment_item   again;
      segment_record record;
      expected_event completed;
      bit [31:0]     prod;
      bit [63:0]     slot_addr;
      bit            refused;
      int            start;
      int            index;
      int            waited;
      int            failures;
      int            cycles;
      int            beats;
      rule = $sformatf("rx reset %0d cycles after a completed control PDU, %0d data bytes behind it, slice %0d",
                       offset, data_len, slice);
      failures = errors + memory.errors;
      start = w.control_pdu(8'h09, 100);
      send(w.take(40));
      wait_slice_events(slice, 2000, rule);
      index = models[slice].conns[w.conn].ring_index;
      slot_addr = memory.ring_base[slice] + 64'((index % 2) * RING_SLOT_BYTES);

      // the model takes the R2T's last 84 bytes as a segment of their own, and the C2HData's writes before the
      // abort are checked against its second delivery
      void'(w.data_pdu(tag, data_at, data_len));
      data_at += data_len;
      item = w.take(w.left());
      item.modeled = 0;
      ev_log[slice].delete();
      ev_logging[slice] = 1;
      send(item);
      rest = w.piece(start + 40, 84);
      rest.id = item.id;
      record = model_segment(rest, refused);
      expect_record(record);
      completed = record.events[0];
      waited = 0;
      while (event_due(slice, completed) && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (event_due(slice, completed)) begin
        bench_error($sformatf("%s: no CTRL event for W's R2T", rule));
        ev_logging[slice] = 0;
        slice_over(slice, rule);
        break;
      end
      core_wait(offset);
      beats = item.beats_accepted;
      if (item.accepted) bench_error($sformatf("%s: W's segment was taken whole before the reset", rule));
      watch_low[slice] = slot_addr;
      watch_high[slice] = slot_addr + RING_SLOT_BYTES;
      watch_count[slice] = 0;
      expect_aborted(slice, w.conn, 0, item.seq, 0);
      rx_reset_pulse(slice, CUT_RESET_CYCLES);
      models[slice].skip_completed(w.conn, record.start_state);
      models[slice].counts[CNT_ABORTED]++;
      rx_reset_recover(slice, 0, cycles);

      // the host has read the slot and released it, and the engine delivers the whole segment again
      wait_ring_released(slice, rule);
      expect_row(slice, w.conn, rule);
      again = new(slice, w.conn, item.seq);
      again.bytes = item.bytes;
      send(again);
      wait_slice_quiet(slice, 4000, rule);
      void'(x.control_pdu(8'h05, 0));
      send(x.take(24));
      wait_slice_quiet(slice, 2000, rule);
      ev_logging[slice] = 0;
      watch_high[slice] = 0;
      reg_read(window(slice, WIN_RING_PROD), prod);
      $display("MEASURE %s: reset after %0d of %0d beats, %0d CTRL events for W (slot %0d), %0d ring writes into that slot after its event, %0d DONE, X's CTRL in slot %0d, RING_PROD %0d, %0d events",
               rule, beats, item.beats(), logged(slice, w.conn, EV_CTRL), index % 2, watch_count[slice],
               logged(slice, w.conn, EV_DONE), models[slice].ring_prod > 0 ? (models[slice].ring_prod - 1) % 2 : -1,
               prod[12:0], ev_log[slice].size());
      if (watch_count[slice] != 0)
        bench_error($sformatf("%s: %0d ring writes into W's slot after its CTRL event", rule, watch_count[slice]));
      if (errors + memory.errors != failures) begin
        slice_over(slice, rule);
        break;
      end
    end
    memory.tolerate[slice] = 0;
    if (models[slice].conns[240].open) ctx_close(slice, 240);
    if (models[slice].conns[241].open) ctx_close(slice, 241);
    wait_slice_quiet(slice, 2000, "rx reset after a completed control PDU");
    wait_ring_released(slice, "rx reset after a completed control PDU");
  endtask

  // W, with header digests on, has its R2T of 128 bytes waiting in slot 0, and X's CapsuleResp holds slot 1. W's
  // next segment completes the R2T and brings a C2HData whose header digest fails, which closes W. rx_rst_n falls
  // while the C2HData's beats still arrive, so the closed context is written and W no longer waits. Once the host
  // has released both slots, X sends three CapsuleResps whose slots the host keeps for 3,000 cycles. The third
  // finds the ring full with no control PDU waiting, so it waits for a slot instead of being refused (reason 8).
  task automatic rx_reset_after_teardown(int slice);
    string         rule;
    random_source  source;
    directed_conn  w;
    directed_conn  x;
    segment_item   item;
    segment_item   again;
    bit [31:0]     prod;
    int            waited;
    int            failures;
    int            cycles;
    int            beats;
    int            held;
    int            refused;
    int            released;
    rule = $sformatf("rx reset after a teardown behind a completed control PDU, slice %0d", slice);
    source = new(name_seed("rx reset after a teardown"));
    failures = errors + memory.errors;
    fresh_ring(slice, rule);
    open_case(source, slice, 242, 0, 1, 0, w);
    open_case(source, slice, 243, 0, 0, 0, x);
    void'(w.control_pdu(8'h09, 100));
    send(w.take(40));
    wait_slice_events(slice, 2000, rule);
    void'(x.control_pdu(8'h05, 0));
    send(x.take(24));
    wait_slice_events(slice, 2000, rule);

    // the R2T's CTRL event and the HDR_DIGEST event come before the fall
    void'(w.data_pdu(0, 0, 2000, 1));
    item = w.take(w.left());
    ev_log[slice].delete();
    ev_logging[slice] = 1;
    send(item);
    waited = 0;
    while ((logged(slice, w.conn, EV_CTRL) == 0 || logged(slice, w.conn, EV_HDR_DIGEST) == 0) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    beats = item.beats_accepted;
    if (item.accepted) bench_error($sformatf("%s: W's segment was taken whole before the reset", rule));
    expect_aborted(slice, w.conn, 0, item.seq, 0);
    rx_reset_pulse(slice, CUT_RESET_CYCLES);
    models[slice].counts[CNT_ABORTED]++;
    rx_reset_recover(slice, 0, cycles);
    ctx_check(slice, w.conn);
    wait_ring_released(slice, rule);
    reg_read(window(slice, WIN_RING_CONS), prod);

    // the engine delivers W's segment again, and it is dropped as closed
    again = new(slice, w.conn, item.seq);
    again.bytes = item.bytes;
    send(again);
    wait_slice_quiet(slice, 3000, rule);

    // X's three CapsuleResps meet a ring that the host holds full
    ring_slice_hold[slice] = 1;
    for (int k = 0; k < 3; k++) begin
      void'(x.control_pdu(8'h05, 0));
      send(x.take(24));
    end
    core_wait(HELD_RELEASE);
    held = logged(slice, x.conn, EV_CTRL);
    refused = 0;
    foreach (ev_log[slice][i])
      if (ev_log[slice][i][3:0] == EV_NOT_PLACED && ev_log[slice][i][19:16] == WHY_RING_FULL) refused++;
    ring_slice_hold[slice] = 0;
    waited = 0;
    while (!slice_quiet(slice) && waited < 2000) begin
      core_wait(8);
      waited += 8;
    end
    released = logged(slice, x.conn, EV_CTRL);
    ev_logging[slice] = 0;
    $display("MEASURE %s: reset after %0d of %0d beats with W's CTRL and HDR_DIGEST events seen, RING_CONS %0d after the host's release, %0d of X's 3 CapsuleResps complete while the host holds the ring and %0d refused for a full ring, %0d complete %0d cycles after the release, %0d events",
             rule, beats, item.beats(), prod[12:0], held, refused, released, waited, ev_log[slice].size());
    if (!slice_quiet(slice))
      bench_error($sformatf("%s: %0d of X's 3 CapsuleResps complete %0d cycles after the host released the ring",
                            rule, released, waited));
    if (errors + memory.errors != failures) begin
      slice_over(slice, rule);
      return;
    end
    ctx_close(slice, x.conn);
    wait_slice_quiet(slice, 2000, rule);
    wait_ring_released(slice, rule);
  endtask

  // W's segment holds a whole R2T of 256 bytes, the most that a slot takes, and the port pauses after three beats.
  // The R2T has taken slot 0 with its header when rx_rst_n falls, so the slot gets a CTRL event with the cut flag,
  // in either order with ABORTED, and the engine's second delivery writes the R2T whole into slot 1. The header
  // must be written before the cut event, and any other byte that reached the slot must be the R2T's own.
  task automatic rx_reset_cut_control(int slice);
    string         rule;
    random_source  source;
    directed_conn  w;
    segment_item   item;
    segment_item   again;
    expected_event cut;
    ring_record    entry;
    int            index;
    int            failures;
    int            cycles;
    int            written;
    bit [31:0]     prod;
    rule = $sformatf("rx reset inside a control PDU that took its slot in the aborted segment, slice %0d", slice);
    source = new(name_seed("rx reset inside a new control PDU"));
    failures = errors + memory.errors;
    fresh_ring(slice, rule);
    open_case(source, slice, 244, 0, 0, 0, w);
    void'(w.control_pdu(8'h09, 232));
    item = w.take(256);
    item.modeled = 0;

    index = models[slice].ring_prod;
    memory.expect_cut_entry(slice, index, item.bytes, 24);
    entry = memory.find_ring(slice, index);
    models[slice].ring_prod++;
    models[slice].cut_control(w.conn, index, 0);
    collect_model(slice);
    cut = pending_events[slice][$];
    cut.optional_event = 1;
    ev_log[slice].delete();
    ev_logging[slice] = 1;
    send_paused(item, 3);
    core_wait(40);
    reg_read(window(slice, WIN_RING_PROD), prod);
    check_ring_prod(slice);
    expect_aborted(slice, w.conn, 0, item.seq, 0, item);
    models[slice].counts[CNT_ABORTED]++;
    rx_reset_pulse(slice, CUT_RESET_CYCLES);
    rx_reset_recover(slice, 0, cycles);

    again = new(slice, w.conn, item.seq);
    again.bytes = item.bytes;
    send(again);
    wait_slice_quiet(slice, 3000, rule);
    core_wait(40);
    ev_logging[slice] = 0;
    written = 0;
    foreach (entry.written[i]) if (entry.written[i]) written++;
    $display("MEASURE %s: RING_PROD %0d before the reset, %0d cut CTRL events for W%s, %0d of the slot's bytes written at the cut event, %0d CTRL events of the second delivery, RING_PROD %0d, %0d events",
             rule, prod[12:0], logged(slice, w.conn, EV_CTRL, 1),
             logged_at(slice, w.conn, EV_CTRL, 1) < 0 ? "" :
               $sformatf(" (slot %0d, %s ABORTED)", ev_log[slice][logged_at(slice, w.conn, EV_CTRL, 1)][43:32],
                         logged_at(slice, w.conn, EV_CTRL, 1) < logged_at(slice, w.conn, EV_ABORTED) ? "before" : "after"),
             entry.judged ? written : 0, logged(slice, w.conn, EV_CTRL), models[slice].ring_prod,
             ev_log[slice].size());
    if (event_due(slice, cut)) begin
      bench_error($sformatf("%s: no cut CTRL event for slot %0d", rule, index % 2));
      drop_expected(slice, cut);
    end
    wait_ring_released(slice, rule);
    check_ring_prod(slice);
    if (errors + memory.errors != failures) begin
      ring_force_release(slice, rule);
      return;
    end
    ctx_check(slice, w.conn);
    ctx_close(slice, w.conn);
    wait_slice_quiet(slice, 2000, rule);
  endtask

  task automatic test_rx_reset();
    int finished;
    setup_rings(4);
    next_tag = 1500;
    fork
      rx_reset_after_control(0, 1500);
      rx_reset_after_control(4, 2250);
      rx_reset_after_control(7, 3000);
      rx_reset_after_teardown(5);
      rx_reset_cut_control(6);
    join
    finished = 0;
    for (int s = 0; s < SLICES; s++) begin
      ring_setup(s, memory.ring_base[s], 1);
      fork
        automatic int slice = s;
        begin
          rx_reset_ring_tail(slice, slice, SLICES);
          finished++;
        end
      join_none
    end
    while (finished < SLICES) core_wait(16);
    wait_quiet(4000, "tails refused before an rx reset");
    for (int s = 0; s < SLICES; s++) ring_setup(s, memory.ring_base[s], 4);
    fork
      rx_reset_mid_segment(0, 0);
      rx_reset_mid_segment(1, 0);
      rx_reset_mid_segment(2, 0);
      rx_reset_mid_segment(3, 0);
      rx_reset_mid_segment(4, 0);
      rx_reset_mid_segment(5, 0);
      rx_reset_mid_segment(6, 0);
      rx_reset_mid_segment(7, 0);
    join
    rx_reset_mid_segment(2, 1);
    rx_reset_gated(5);
    rx_reset_failed_header(6);
    fork
      reset_min_rx(0);
      reset_min_rx(1);
      reset_min_rx(2);
      reset_min_rx(3);
      reset_min_rx(4);
      reset_min_rx(5);
      reset_min_rx(6);
      reset_min_rx(7);
    join
    stop_rx_reset(3);
  endtask

  // TEST: CORE RESET
  // Idle core reset that cuts a slice window read. Accesses during the reset and the sweep end in SLVERR, the
  // ports open within the bound, and the swept tag table misses until an entry is written again.
  task automatic core_reset_idle();
    int           cycles;
    int           rx_cycles;
    directed_conn c;
    int           start;
    bit [31:0]    data;
    bit [1:0]     resp;
    bit           lost;
    bit [63:0]    base;
    base = 64'h0000_7700_0000_0000;
    open_directed(2, 9, 0, 1, 1, c);
    tag_write(2047, base, 64'h1_0000, 2, 9);
    reg_write(REG_TAG_INDEX, 2047);
    wait_quiet(2000, "before idle core reset");

    fork
      axi_access(0, window(6, WIN_RING_LOG2), 0, 4'h0, data, resp, lost);
      begin
        do @(posedge core_clk);
        while (!(s_axi_arvalid && s_axi_arready === 1'b1 && cfg_phase === 1'b1));

        // the reset reaches the register file once the read is on the slice bus
        core_wait(3);
        core_rst_n <= 0;
      end
    join
    if (resp != RESP_SLVERR)
      bench_error($sformatf("axi: slice window read cut by core reset gave response %0d, expected SLVERR", resp));
    core_wait(CORE_RESET_MIN + 20);
    reg_expect(REG_STATUS, 32'h3, 32'h1, "STATUS during core reset");
    reg_expect(REG_ID, '1, 32'h50445531, "ID during core reset");
    reg_read(window(3, WIN_CTX_CMD), data, RESP_SLVERR);
    reg_write(window(3, WIN_CTX_CONN), 5, RESP_SLVERR);
    reg_write(REG_TAG_CMD, 2, RESP_SLVERR);
    reg_read(window(7, WIN_COUNTERS), data, RESP_SLVERR);
    forget_everything();
    core_reset_end();

    // the sweep: window accesses end in SLVERR until the ports open
    fork
      begin
        cycles = 0;
        while (rx_ready[0] !== 1'b1 && cycles < OPEN_AFTER_RESET + 400) begin
          @(posedge core_clk);
          cycles++;
        end
      end
      begin
        int tries;
        reg_read(window(0, WIN_RING_PROD), data, RESP_SLVERR);
        tries = 0;
        do begin
          axi_access(0, window(1, WIN_RING_PROD), 0, 0, data, resp, lost);
          tries++;
        end while (resp == RESP_SLVERR && tries < 2000);
        if (resp != RESP_OKAY) bench_error("slice window still refused after the sweep");
        if (data[12:0] != 0) bench_error($sformatf("RING_PROD of slice 1 reads %0d after core reset", data[12:0]));
      end
    join
    $display("MEASURE core reset: rx_ready back %0d core cycles after release (bound %0d)", cycles, OPEN_AFTER_RESET);
    if (cycles > OPEN_AFTER_RESET)
      bench_error($sformatf("R6: ports open %0d cycles after core reset, bound %0d", cycles, OPEN_AFTER_RESET));
    wait_gate_open(400, rx_cycles);
    reg_expect(REG_TAG_INDEX, 32'h7FF, 2047, "TAG_INDEX kept over core reset");
    check_counters(2);
    check_ring_prod(2);

    // the swept table misses on the last entry, and serves it once written again
    open_directed(2, 9, 0, 1, 1, c);
    setup_rings(3);
    start = c.data_pdu(2047, 0, 100);
    send(c.take(c.left()));
    wait_quiet(2000, "last tag swept");
    tag_write(2047, base, 64'h1_0000, 2, 9);
    start = c.data_pdu(2047, 100, 100);
    send(c.take(c.left()));
    wait_quiet(2000, "last tag looked up");
  endtask

  // Core reset of the minimum length in mid-traffic. Slices 0 to 3 hold writes in their relays and the event port
  // holds an event, while slices 4 to 7 have been idle long enough for their clocks to stop. Every rx port must be
  // not ready before the release, and the held outputs must drop within their bound.
  task automatic reset_min_core();
    stream_config cfg;
    int           cycles;
    int           worst_output;
    realtime      worst_rx;
    realtime      release_time;
    directed_conn stopped [SLICES];

    // the stopped slices have counted and taken a ring slot, and keep a connection open
    for (int s = 4; s < SLICES; s++) begin
      int start;
      open_directed(s, 20 + s, s % 2, 1, 1, stopped[s]);
      start = stopped[s].control_pdu(s % 2 ? 8'h21 : 8'h05, 0);
      start = stopped[s].raw_pdu(s % 2 ? 8'h3C : 8'h0C, s % 2 ? 0 : 24, 8);
      send(stopped[s].take(stopped[s].left()));
    end
    wait_quiet(3000, "before the minimum core reset");
    cfg = plain_config();
    cfg.percent_control = 30;
    cfg.command_min = 500;
    cfg.command_max = 4000;
    for (int s = 0; s < SLICES; s++) streams[s].delete();
    for (int s = 0; s < 4; s++) begin
      add_connection(s, random.range(0, 255), random.range(0, 1), 1, 1, cfg, 1, 64'h1_0000, 4);
      rx_gap_percent[s] = 10;
      traffic_on[s] = 1;
    end
    ev_ready_hold = 1;
    core_wait(random.range(300, 500));
    for (int s = 0; s < 4; s++) pl_ready_hold[s] = 1;
    core_wait(60);
    if (ev_valid !== 1'b1) bench_error("reset_min_core: no event waiting on the event port before the reset");
    for (int s = 0; s < 4; s++)
      if (pl_valid[s] !== 1'b1) bench_error($sformatf("reset_min_core: no write waiting on pl%0d before the reset", s));

    // the TCP engine stops at the reset and its connections are gone
    for (int s = 0; s < SLICES; s++) begin
      ignore_slice[s] = 1;
      traffic_on[s] = 0;
    end
    core_reset_begin();
    core_fall_time = $realtime;
    core_fall_watch = 1;
    ev_low_cycles = 0;
    for (int s = 0; s < SLICES; s++) begin
      pl_low_cycles[s] = 0;
      rx_low_time[s] = 0;
      rx_queue[s].delete();
      rx_drop_current(s);
      streams[s].delete();
    end
    core_wait(CORE_RESET_MIN - 1);
    forget_everything();
    core_reset_end();
    release_time = $realtime;
    for (int s = 0; s < SLICES; s++)
      if (rx_ready[s] !== 1'b0) bench_error($sformatf("rx%0d: rx_ready high at the release of a core reset of %0d cycles", s,
                                                      CORE_RESET_MIN));
    ev_ready_hold = 0;
    for (int s = 0; s < 4; s++) pl_ready_hold[s] = 0;
    core_wait(40);
    core_fall_watch = 0;

    worst_output = ev_low_cycles;
    worst_rx = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (pl_low_cycles[s] > worst_output) worst_output = pl_low_cycles[s];
      if (rx_low_time[s] > worst_rx) worst_rx = rx_low_time[s];
    end
    $display("MEASURE core reset of %0d cycles: held outputs low %0d cycles after the pin is sampled (bound %0d), rx_ready low %0.3f ns after the pin (bound %0.2f ns), released at %0.3f ns",
             CORE_RESET_MIN, worst_output - 1, OUTPUTS_LOW_AFTER, worst_rx, real'(CORE_RESET_RX_PS) / 1000.0,
             release_time - core_fall_time);
    wait_gate_open(OPEN_AFTER_RESET + 400, cycles);
    for (int s = 0; s < SLICES; s++) ignore_slice[s] = 0;

    // every slice was reset and swept: counters and ring producers read zero, and a connection open before the
    // reset drops its segments as closed
    for (int s = 0; s < SLICES; s++) begin
      check_counters(s);
      check_ring_prod(s);
    end
    for (int s = 4; s < SLICES; s++) begin
      int start;
      start = stopped[s].control_pdu(8'h21, 4);
      send(stopped[s].take(stopped[s].left()));
    end
    wait_quiet(3000, "segments of connections swept closed");

    setup_rings(4);
    for (int s = 0; s < SLICES; s++) begin
      add_connection(s, random.range(0, 255), random.range(0, 1), random.range(0, 1), 1, cfg, 1, 64'h1_0000, 1);
    end
    run_streams(200000, "traffic after core reset");
  endtask

  // Core reset that falls near the end of an rx reset's handshake. Each of four core resets meets all eight slices,
  // whose rx releases are aimed at different offsets before the fall, so every offset from -4 to 27 core cycles is
  // taken once and each slice sees offsets from across the range at its own rx phase. A release can only land on an
  // rx edge, so the fall takes the core edge that brings the releases nearest their aims. From 13.35 ns after the
  // fall until gate_open, rx_ready must stay low and no beat offered on the port may be taken.
  localparam int RACE_FIRST  = -4;     // core cycles from the rx release to core_rst_n falling
  localparam int RACE_RESETS = 4;
  localparam int RACE_LEAD   = 60;     // core cycles from planning the releases to the earliest fall
  localparam int RACE_CHOICE = 32;     // core edges the fall may take
  localparam int RACE_HOLD   = 60;     // core cycles of core reset
  localparam int RACE_SWEEP  = 1800;   // core cycles after the core release with the tag sweep still running

  real race_steps [SLICES][$];
  real race_failing [SLICES][$];
  real race_rise_min [SLICES];
  real race_rise_max [SLICES];

  realtime rx_edge_time [SLICES];      // last rising edge of each rx clock

  for (genvar s = 0; s < SLICES; s++) begin : g_rx_edge_time
    always @(posedge rx_clk[s]) rx_edge_time[s] = $realtime;
  end

  // One-beat segment of a closed connection, which the slice drops and counts without an event
  function automatic segment_item race_beat(int slice);
    segment_item item;
    item = new(slice, 200, 32'h1000);
    for (int i = 0; i < 32; i++) item.bytes.push_back(8'(i));
    return item;
  endfunction

  // A core reset's offsets lie 4 cycles apart over the range, and a slice's four lie 9 apart. They fall as the slice
  // number rises, because 4 core periods are an rx period and 276 ps, close to the 331 ps between neighbouring rx
  // clocks, so one fall edge can suit every slice.
  function automatic int race_offset(int reset, int slice);
    return RACE_FIRST + reset + RACE_RESETS * ((2 * reset - slice + SLICES) % SLICES);
  endfunction

  // Largest distance in ps from a release's aim to the rx edge nearest it, for a fall at the given time
  function automatic real race_miss(int reset, realtime fall_time);
    real worst;
    worst = 0;
    for (int s = 0; s < SLICES; s++) begin
      real ahead;
      real miss;
      ahead = (fall_time - rx_edge_time[s]) * 1000.0 - real'(race_offset(reset, s) * period_ps);
      miss = ahead - real'($rtoi(ahead / real'(RX_PERIOD_PS) + 0.5) * RX_PERIOD_PS);
      if (miss < 0) miss = -miss;
      if (miss > worst) worst = miss;
    end
    return worst;
  endfunction

  task automatic race_core_reset(int reset);
    realtime   release_time [SLICES];
    realtime   rise_time [SLICES];   // first rx edge after the rx release with rx_ready high, before the fall
    realtime   high_time [SLICES];   // first rx edge past the bound with rx_ready high
    realtime   taken_time [SLICES][$];
    int        offered [SLICES];
    int        lead;                 // core cycles from planning to the fall
    realtime   planned_fall;
    realtime   fall_time;
    realtime   running_read;         // start of the last STATUS read that showed the sweep running
    bit        fallen;
    bit        open_seen;
    bit        open_missing;
    int        drain_beats;          // beats taken past the bound, which the pipeline still has to drop
    int        ports_done;
    realtime   bound;
    bound = real'(CORE_RESET_RX_PS) / 1000.0;
    fallen = 0;
    open_seen = 0;
    ports_done = 0;
    open_missing = 0;
    drain_beats = 0;
    running_read = 0;
    for (int s = 0; s < SLICES; s++) begin
      rise_time[s] = 0;
      high_time[s] = 0;
      offered[s] = 0;
    end
    wait_quiet(3000, "before a core reset near an rx release");

    @(posedge core_clk);
    lead = RACE_LEAD;
    for (int k = RACE_LEAD + 1; k < RACE_LEAD + RACE_CHOICE; k++)
      if (race_miss(reset, $realtime + real'(k * period_ps) / 1000.0) <
          race_miss(reset, $realtime + real'(lead * period_ps) / 1000.0))
        lead = k;
    planned_fall = $realtime + real'(lead * period_ps) / 1000.0;
    fork
      for (int s = 0; s < SLICES; s++) begin
        fork
          automatic int slice = s;
          begin
            realtime target;
            int      edges;

            // the rx reset ends on the slice's rx edge nearest its target
            target = planned_fall - real'(race_offset(reset, slice) * period_ps) / 1000.0;
            rx_edge(slice);
            edges = $rtoi((target - $realtime) * 1000.0 / real'(RX_PERIOD_PS) + 0.5);
            rx_wait(slice, edges - RX_RESET_MIN);
            rx_rst_n[slice] <= 0;
            rx_wait(slice, RX_RESET_MIN);
            rx_rst_n[slice] <= 1;
            release_time[slice] = $realtime;

            // the sender offers segments from the release until gate_open is seen
            while (!open_seen) begin
              while (rx_queue[slice].size() < 2) send(race_beat(slice));
              rx_edge(slice);
              if (!fallen) begin
                if (rx_ready[slice] === 1'b1 && rise_time[slice] == 0) rise_time[slice] = $realtime;
              end else if ($realtime - fall_time > bound) begin
                if (rx_valid[slice] === 1'b1) offered[slice]++;
                if (rx_ready[slice] === 1'b1 && high_time[slice] == 0) high_time[slice] = $realtime;
                if (rx_ready[slice] === 1'b1 && rx_valid[slice] === 1'b1) taken_time[slice].push_back($realtime);
              end
            end
            rx_queue[slice].delete();
            rx_drop_current(slice);
            ports_done++;
          end
        join_none
      end

      begin
        core_wait(lead);
        core_rst_n <= 0;
        fall_time = $realtime;
        fallen = 1;
        core_fall_time = fall_time;
        core_fall_watch = 1;
        core_wait(RACE_HOLD - 1);
        forget_everything();
        core_reset_end();
        core_fall_watch = 0;

        // gate_open only rises after the tag sweep, so a STATUS read started before it shows the sweep running
        core_wait(RACE_SWEEP);
        forever begin
          bit [31:0] status;
          realtime   started;
          started = $realtime;
          reg_read(REG_STATUS, status);
          if (status[1] && !status[0]) break;
          running_read = started;
          if ($realtime - fall_time > real'((RACE_HOLD + OPEN_AFTER_RESET + 400) * period_ps) / 1000.0) begin
            bench_error($sformatf("core reset near an rx release: gate_open not set within %0d core cycles",
                                  OPEN_AFTER_RESET + 400));
            open_missing = 1;
            break;
          end
        end
        open_seen = 1;
      end
    join

    // wait fork would also wait for the ring host, and Verilator cannot wait on a task's own
    // variable, so the count is polled
    while (ports_done != SLICES) @(posedge core_clk);

    // verdict for each slice
    if (running_read == 0)
      bench_error($sformatf("core reset near an rx release: gate_open already set %0d cycles after the release", RACE_SWEEP));
    for (int s = 0; s < SLICES; s++) begin
      int  taken;
      real step;
      bit  early;
      step = (fall_time - release_time[s]) * 1000.0 / real'(period_ps);
      taken = 0;
      foreach (taken_time[s][k]) if (taken_time[s][k] < running_read) taken++;
      early = high_time[s] != 0 && high_time[s] < running_read;
      if (offered[s] == 0)
        bench_error($sformatf("rx%0d: no beat offered during the core reset %0.2f cycles after the rx release", s, step));
      if (early)
        bench_error($sformatf("rx%0d: core reset %0.2f cycles after the rx release: rx_ready high %0.3f ns after core_rst_n fell, before gate_open",
                              s, step, high_time[s] - fall_time));
      if (taken > 0)
        bench_error($sformatf("rx%0d: core reset %0.2f cycles after the rx release: %0d beats taken during the core reset and sweep",
                              s, step, taken));
      if (taken_time[s].size() > drain_beats) drain_beats = taken_time[s].size();
      race_steps[s].push_back(step);
      if (early || taken > 0 || offered[s] == 0 || open_missing || running_read == 0) race_failing[s].push_back(step);

      // rx_ready rose at the rx edge before the one that first samples it high
      if (rise_time[s] != 0) begin
        real rise;
        rise = (rise_time[s] - release_time[s] - real'(RX_PERIOD_PS) / 1000.0) * 1000.0 / real'(period_ps);
        if (rise < race_rise_min[s]) race_rise_min[s] = rise;
        if (rise > race_rise_max[s]) race_rise_max[s] = rise;
      end
    end

    // every port opens again, and the beats taken leave the pipeline before the next rx reset can abort them
    for (int s = 0; s < SLICES; s++) begin
      int cycles;
      wait_rx_ready(s, 400, cycles);
    end
    core_wait(40 + 20 * drain_beats);
  endtask

  task automatic core_reset_rx_race();
    int  failing;
    real first_step;
    real last_step;
    failing = 0;
    first_step = 1000.0;
    last_step = -1000.0;
    for (int s = 0; s < SLICES; s++) begin
      race_steps[s].delete();
      race_failing[s].delete();
      race_rise_min[s] = 1000.0;
      race_rise_max[s] = -1.0;
    end
    for (int reset = 0; reset < RACE_RESETS; reset++) race_core_reset(reset);

    // steps in order, for each slice and in total
    for (int s = 0; s < SLICES; s++) begin
      string steps;
      string failing_steps;
      string rise;
      race_steps[s].sort();
      race_failing[s].sort();
      steps = "";
      foreach (race_steps[s][i]) steps = {steps, $sformatf(" %0.2f", race_steps[s][i])};
      failing_steps = race_failing[s].size() == 0 ? "" : ", at";
      foreach (race_failing[s][i]) failing_steps = {failing_steps, $sformatf(" %0.2f", race_failing[s][i])};
      if (race_rise_max[s] < 0) rise = "rx_ready never rose before the fall";
      else rise = $sformatf("rx_ready rose %0.2f to %0.2f cycles after the release", race_rise_min[s], race_rise_max[s]);
      $display("MEASURE rx%0d core reset at%s core cycles after an rx release: %0d of %0d steps fail%s (%s)", s, steps,
               race_failing[s].size(), race_steps[s].size(), failing_steps, rise);
      failing += race_failing[s].size();
      if (race_steps[s][0] < first_step) first_step = race_steps[s][0];
      if (race_steps[s][race_steps[s].size() - 1] > last_step) last_step = race_steps[s][race_steps[s].size() - 1];
    end
    $display("MEASURE core reset %0.2f to %0.2f core cycles after an rx release: %0d of %0d slice steps fail", first_step,
             last_step, failing, RACE_RESETS * SLICES);
  endtask

  task automatic test_core_reset();
    core_reset_rx_race();
    setup_rings(3);
    next_tag = 1600;
    core_reset_idle();
    reset_min_core();
  endtask

  // TEST: CFG RESET
  task automatic cfg_reset_pulse(int cycles);
    @(posedge core_clk);
    cfg_rst_n <= 0;
    core_wait(cycles);
    cfg_rst_n <= 1;

    // an access waits on the port from the first cfg_clk edge after the release
    @(negedge core_clk);
    reg_expect(REG_ID, '1, 32'h50445531, "ID in the first access after a cfg reset");
  endtask

  task automatic check_cfg_defaults();
    reg_expect(REG_ID, '1, 32'h50445531, "ID");
    reg_expect(REG_TAG_INDEX, '1, 0, "TAG_INDEX default");
    reg_expect(REG_TAG_ADDR_LO, '1, 0, "TAG_ADDR_LO default");
    reg_expect(REG_TAG_ADDR_HI, '1, 0, "TAG_ADDR_HI default");
    reg_expect(REG_TAG_LEN, '1, 0, "TAG_LEN default");
    reg_expect(REG_TAG_OWNER, '1, 0, "TAG_OWNER default");
    reg_expect(REG_TAG_CMD, 32'h1, 0, "TAG_CMD idle");
    reg_expect(REG_STATUS, 32'h7, 32'h2, "STATUS after cfg reset");
  endtask

  // Second review case 5: a cfg reset during a command creates no command in the core domain
  task automatic cfg_reset_during_command(int offset, bit tag_command_case);
    directed_conn zero;
    int           tag;
    bit [63:0]    base;
    int           start;
    open_directed(4, 37, 1, 1, 1, zero);
    open_directed(4, 0, 0, 1, 1, zero);
    tag_write(0, 64'h0000_0055_0000_0000 + 64'h1_0000 * offset, 64'h1000, 4, 0);
    tag_write(5, 64'h0000_0066_0000_0000, 64'h1000, 4, 37);
    wait_quiet(8000, "before cfg reset");

    if (tag_command_case) begin
      reg_write(REG_TAG_INDEX, 5);
      reg_write(REG_TAG_OWNER, 0);
      fork
        reg_write(REG_TAG_CMD, 1);
        begin
          core_wait(offset);
          cfg_reset_pulse(CFG_RESET_MIN);
        end
      join
    end else begin
      reg_write(window(4, WIN_CTX_CONN), 37);
      expect_event_of(4, 37, EV_CLOSED, 1, "close cut by cfg reset");
      fork
        reg_write(window(4, WIN_CTX_CMD), 2);
        begin
          core_wait(offset);
          cfg_reset_pulse(CFG_RESET_MIN);
        end
      join
    end
    check_cfg_defaults();

    // a command that the core domain took completes whole, one that it did not take is dropped
    if (tag_command_case) begin
      bit [31:0] owner;
      int        polls;
      reg_write(REG_TAG_INDEX, 5);
      reg_write(REG_TAG_CMD, 2);
      tag_wait_idle(polls);
      reg_expect(REG_TAG_ADDR_HI, '1, 32'h0000_0066, "tag 5 address after a cut command");
      reg_expect(REG_TAG_LEN, '1, 32'h1000, "tag 5 length after a cut command");
      reg_read(REG_TAG_OWNER, owner);
      if (owner != 0 && owner != {1'b1, 15'd0, 8'd37, 5'd0, 3'd4})
        bench_error($sformatf("tag 5 owner 0x%08h after a cut command, neither the old entry nor the new one", owner));
    end

    // connection 0 and tag 0 are untouched
    start = zero.data_pdu(0, 0, 64);
    send(zero.take(zero.left()));
    wait_quiet(3000, "connection 0 after cfg reset");
    tag_write(5, 64'h0000_0066_0000_0000, 64'h1000, 4, 37);
    open_directed(4, 37, 1, 1, 1, zero);
  endtask

  // A cfg reset of the minimum length returns every register to its default, whichever cfg_clk phase it starts on
  task automatic reset_min_cfg();
    for (int phase = 0; phase < 2; phase++) begin
      reg_write(REG_TAG_INDEX, 32'h555 + phase);
      reg_write(REG_TAG_ADDR_LO, 32'hDEAD_0000 + phase);
      reg_write(REG_TAG_ADDR_HI, 32'h0000_BEEF);
      reg_write(REG_TAG_LEN, 32'h1234);
      reg_write(REG_TAG_OWNER, 32'h8000_0102);
      do @(posedge core_clk);
      while (cfg_phase !== phase[0]);
      cfg_reset_pulse(CFG_RESET_MIN);
      check_cfg_defaults();
    end
  endtask

  task automatic test_cfg_reset();
    stream_config cfg;
    setup_rings(4);
    next_tag = 1700;
    cfg = plain_config();
    cfg.percent_control = 0;
    cfg.command_min = 2000;
    cfg.command_max = 6000;
    for (int s = 0; s < SLICES; s++) begin
      if (s == 4) continue;
      add_connection(s, 10 + s, s % 2, 1, 1, cfg, 1, 64'h10_0000, 4);
      traffic_on[s] = 1;
    end

    // alone, in the middle of an AXI write, at minimum length, with traffic running
    fork
      reg_write(REG_TAG_INDEX, 77);
      begin
        core_wait(3);
        cfg_reset_pulse(CFG_RESET_MIN);
      end
    join
    check_cfg_defaults();
    reset_min_cfg();
    for (int offset = 0; offset < 12; offset += 3) cfg_reset_during_command(offset, offset % 2 == 0);
    cfg_reset_pulse(CFG_RESET_MIN + 9);
    check_cfg_defaults();
    for (int s = 0; s < SLICES; s++) foreach (streams[s][i]) streams[s][i].commands_left = 0;
    run_streams(200000, "traffic through cfg resets");
  endtask

  // TEST: RESETS FROM RANDOM STATES
  task automatic all_rx_reset_pulse(int cycles);
    for (int s = 0; s < SLICES; s++) rx_rst_n[s] <= 0;
    #(real'(RX_PERIOD_PS) / 1000.0);
    for (int s = 0; s < SLICES; s++) rx_drop_current(s);
    #(real'(RX_PERIOD_PS * cycles) / 1000.0);
    for (int s = 0; s < SLICES; s++) rx_rst_n[s] <= 1;
  endtask

  // After a reset the affected slices start over with new connections; stale outputs are not judged.
  task automatic start_over(int slice);
    ignore_slice[slice] = 1;
    traffic_on[slice] = 0;
    rx_queue[slice].delete();
    rx_drop_current(slice);
  endtask

  task automatic reconnect(int slice, stream_config cfg, bit core_was_reset);
    int cycles;
    rx_reset_recover(slice, 0, cycles);
    while (rx_current[slice] != null) rx_edge(slice);
    if (!core_was_reset) begin
      core_wait(60);
      foreach (streams[slice][i]) ctx_close(slice, streams[slice][i].setup.conn);
      core_wait(30);
    end
    streams[slice].delete();
    pending_events[slice].delete();
    pending_refusals[slice].delete();
    modeled[slice].delete();
    foreach (retries_due[slice][c]) retries_due[slice][c] = 0;
    retry_waiting[slice].delete();
    retry_time[slice].delete();
    retry_kept[slice].delete();
    memory.forget_slice(slice);
    counter_skip[slice] = 8'hFF;
    ignore_slice[slice] = 0;
    ring_setup(slice, memory.ring_base[slice] + 64'h1_0000, 2);
    add_connection(slice, random.range(0, 255), random.range(0, 1), random.range(0, 1), random.range(0, 1), cfg, 1,
                   64'h1_0000, 2);
    traffic_on[slice] = 1;
  endtask

  task automatic test_resets_random();
    stream_config cfg;
    setup_rings(2);
    next_tag = 0;
    cfg = plain_config();
    cfg.percent_control = 30;
    cfg.percent_swap = 10;
    cfg.command_min = 300;
    cfg.command_max = 3000;
    for (int s = 0; s < SLICES; s++) begin
      add_connection(s, random.range(0, 255), s % 2, 1, 1, cfg, 1, 64'h1_0000, 50);
      traffic_on[s] = 1;
    end
    for (int round = 0; round < 4; round++) begin
      int  kind;
      int  slice;
      int  offset;
      bit  hit [SLICES];
      slice = random.range(0, SLICES - 1);
      kind = round < 2 ? 0 : round - 1;
      offset = round < 2 ? 5 * round : (round + 6) % 8;
      core_wait(random.range(60, 200));

      // align to a beat crossing into the core domain
      for (int k = 0; k < 400; k++) begin
        rx_edge(slice);
        if (rx_valid[slice] === 1'b1 && rx_ready[slice] === 1'b1) break;
      end
      core_wait(offset);
      foreach (hit[s]) hit[s] = kind != 0 || s == slice;
      for (int s = 0; s < SLICES; s++) if (hit[s]) start_over(s);
      case (kind)
        0: rx_reset_pulse(slice, RX_RESET_MIN);
        1: fork
          rx_reset_pulse(slice, RX_RESET_MIN);
          begin
            core_reset_begin();
            core_wait(CORE_RESET_MIN - 1);
            forget_everything();
            core_reset_end();
          end
          cfg_reset_pulse(CFG_RESET_MIN);
        join
        default: fork
          all_rx_reset_pulse(RX_RESET_MIN);
          begin
            core_reset_begin();
            core_wait(CORE_RESET_MIN - 1);
            forget_everything();
            core_reset_end();
          end
        join
      endcase
      // a core reset empties the event queue, so one wait drains what the slices still had
      if (kind != 0) begin
        int cycles;
        wait_gate_open(OPEN_AFTER_RESET + 400, cycles);
        core_wait(90);
      end
      for (int s = 0; s < SLICES; s++) if (hit[s]) reconnect(s, cfg, kind != 0);
      $display("ROUND %0d: reset kind %0d at offset %0d on slice %0d done", round, kind, offset, slice);
    end
    for (int s = 0; s < SLICES; s++) foreach (streams[s][i]) streams[s][i].commands_left = 0;
    run_streams(200000, "traffic after random resets");
  endtask

  // TEST: CONTEXT ROW CASES
  // Row of a stopped PDU
  task automatic expect_skip_row(int slice, int conn, longint unsigned left, string rule);
    bit [191:0] row;
    bit [31:0]  expected;
    ctx_read(slice, conn, row);
    expected = models[slice].conns[conn].expected;
    if (row[66:64] != 3'd5 || row[88:67] != left[21:0] || row[110:89] != 22'(left[31:22]) || row[63:32] != 0 ||
        row[31:0] != expected)
      bench_error($sformatf("%s: slice %0d conn %0d row reads exp=0x%08h sec=%0d left=%0d off=%0d crc=0x%08h, expected exp=0x%08h sec=5 left=%0d off=%0d crc=0",
                            rule, slice, conn, row[31:0], row[66:64], row[88:67], row[110:89], row[63:32], expected,
                            left[21:0], left[31:22]));
  endtask

  // Invalid entry for an unused tag
  task automatic empty_tag(int slice, int conn, output int tag);
    tag = next_tag;
    next_tag = (next_tag + 1) % 2048;
    tag_write(tag, 64'h0000_0BAD_0000_0000 + 64'h1_0000 * tag, 32'h1000, slice, conn, 0);
  endtask

  // Stop found by a segment's last record
  task automatic stop_row_short(int slice);
    string        rule;
    directed_conn c;
    int           tag;
    int           miss;
    int           start;
    bit [63:0]    base;
    rule = "stopped PDU, row of the segment that finds the stop";
    open_directed(slice, 200, 0, 1, 0, c);
    buffer_tag(slice, 200, 64'h1000, tag, base);
    empty_tag(slice, 200, miss);
    start = c.data_pdu(miss, 0, 300);
    send(c.take(start + c.header_size() + 3));
    wait_slice_quiet(slice, 3000, rule);
    expect_skip_row(slice, 200, longint'(c.left()), $sformatf("%s, tag miss", rule));
    void'(c.data_pdu(tag, 0, 80));
    send_rest(c, 200);
    wait_slice_quiet(slice, 3000, rule);

    // buffer shorter than the data
    open_directed(slice, 201, 1, 1, 0, c);
    buffer_tag(slice, 201, 150, tag, base);
    start = c.data_pdu(tag, 0, 300);
    send(c.take(start + c.header_size() + 9));
    wait_slice_quiet(slice, 3000, rule);
    expect_skip_row(slice, 201, longint'(c.left()), $sformatf("%s, short buffer", rule));
    void'(c.data_pdu(tag, 0, 100));
    send_rest(c, 160);
    wait_slice_quiet(slice, 3000, rule);
  endtask

  // Stop found early in a long segment
  task automatic stop_row_crc(int slice);
    string        rule;
    directed_conn c;
    int           tag;
    int           miss;
    int           start;
    bit [63:0]    base;
    rule = "stopped PDU, row after a long segment";
    open_directed(slice, 202, 0, 1, 1, c);
    buffer_tag(slice, 202, 64'h1000, tag, base);
    empty_tag(slice, 202, miss);
    start = c.data_pdu(miss, 0, 600);
    send(c.take(start + c.header_size() + 200));
    wait_slice_quiet(slice, 3000, rule);
    expect_skip_row(slice, 202, longint'(c.left()), rule);
    void'(c.data_pdu(tag, 0, 90));
    send_rest(c, 250);
    wait_slice_quiet(slice, 3000, rule);
  endtask

  // Stop of another connection, then the tag made valid
  task automatic stop_other_conn(int slice);
    string        rule;
    directed_conn a;
    directed_conn b;
    int           tag_a;
    int           miss_b;
    int           start;
    bit [63:0]    base;
    rule = "stopped PDU beside a stop of another connection";
    open_directed(slice, 203, 0, 1, 0, a);
    open_directed(slice, 204, 0, 0, 1, b);
    empty_tag(slice, 203, tag_a);
    empty_tag(slice, 204, miss_b);
    start = a.data_pdu(tag_a, 0, 300);
    send(a.take(start + a.header_size() + 3));
    wait_slice_quiet(slice, 3000, rule);
    void'(b.data_pdu(miss_b, 0, 120));
    send(b.take(b.left()));
    wait_slice_quiet(slice, 3000, rule);

    base = next_buffer + 64'(random.range(0, 31));
    next_buffer += 64'h3000;
    tag_write(tag_a, base, 32'h1000, slice, 203);
    send_rest(a, 128);
    wait_slice_quiet(slice, 3000, rule);
    void'(a.data_pdu(tag_a, 0, 70));
    send(a.take(a.left()));
    wait_slice_quiet(slice, 3000, rule);
  endtask

  // Miss found by the record that ends the PDU
  task automatic stop_at_pdu_end(int slice);
    string        rule;
    directed_conn c;
    int           tag;
    int           miss;
    bit [63:0]    base;
    rule = "stopped PDU ending in the record that stops it";
    open_directed(slice, 205, 1, 1, 0, c);
    buffer_tag(slice, 205, 64'h1000, tag, base);
    empty_tag(slice, 205, miss);
    void'(c.data_pdu(miss, 0, 3));
    void'(c.data_pdu(tag, 0, 107));
    send(c.take(c.left()));
    wait_slice_quiet(slice, 3000, rule);

    // NVMe/TCP
    open_directed(slice, 206, 0, 1, 0, c);
    buffer_tag(slice, 206, 64'h1000, tag, base);
    empty_tag(slice, 206, miss);
    void'(c.data_pdu(miss, 0, 4));
    void'(c.data_pdu(tag, 0, 200));
    send(c.take(c.left()));
    wait_slice_quiet(slice, 3000, rule);
  endtask

  // Close and open inside a stopped PDU
  task automatic stop_reopen(int slice);
    string        rule;
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    byte_queue_t  pdu;
    byte_queue_t  data;
    rule = "stopped PDU, then close and open";
    open_directed(slice, 207, 0, 1, 0, c);
    buffer_tag(slice, 207, 64'h1000, tag, base);
    pdu = pdu_builder::nvme_header(random, 8'h07, 8'd28, 32'd28 + 32'h40_0064, 16'(tag), 32'h0, 32'h40_0064, 1);
    data = pdu_builder::fill(random, 6);
    foreach (data[i]) pdu.push_back(data[i]);
    void'(c.add(pdu));
    send(c.take(c.left()));
    wait_slice_quiet(slice, 3000, rule);
    ctx_close(slice, 207);
    open_directed(slice, 207, 0, 1, 0, c);
    void'(c.data_pdu(tag, 0, 60));
    send(c.take(c.left()));
    wait_slice_quiet(slice, 3000, rule);
    ctx_check(slice, 207);
  endtask

  // Stopped PDU with more than 4 MiB left
  task automatic stop_long_skip(int slice);
    string        rule;
    directed_conn c;
    int           tag;
    bit [63:0]    base;
    byte_queue_t  pdu;
    byte_queue_t  data;
    rule = "stopped PDU with more than 4 MiB left";
    open_directed(slice, 208, 0, 1, 0, c);
    buffer_tag(slice, 208, 64'h1000, tag, base);
    pdu = pdu_builder::nvme_header(random, 8'h07, 8'd28, 32'd28 + 32'h40_0258, 16'(tag), 32'h0, 32'h40_0258, 1);
    data = pdu_builder::fill(random, 10);
    foreach (data[i]) pdu.push_back(data[i]);
    void'(c.add(pdu));
    send(c.take(c.left()));
    wait_slice_quiet(slice, 3000, rule);
    expect_skip_row(slice, 208, 64'h40_024E, rule);
    ctx_close(slice, 208);
  endtask

  // Stop cut by an rx reset
  task automatic stop_rx_reset(int slice);
    string         rule;
    directed_conn  c;
    segment_item   again;
    segment_item   item;
    expected_event early [$];
    int            tag;
    int            cycles;
    bit [63:0]     base;
    bit [3:0]      kinds [3];
    rule = "stopped PDU cut by an rx reset";
    open_directed(slice, 209, 1, 0, 0, c);
    buffer_tag(slice, 209, 64'h1000, tag, base);
    void'(c.data_pdu(tag, 0, 13));
    void'(c.data_pdu(tag, 13, 20));
    void'(c.control_pdu(8'h21, 300));
    again = c.take(c.left());
    item = new(again.slice, again.conn, again.seq);
    item.bytes = again.bytes;
    item.modeled = 0;

    // The cut pass may report the PDUs it finished before the reset, so their events are optional and are
    // counted only when seen.
    kinds = '{EV_DONE, EV_DONE, EV_NOT_PLACED};
    foreach (kinds[i]) begin
      expect_event_of(slice, 209, kinds[i], 1, "cut pass");
      early.push_back(pending_events[slice][$]);
    end
    memory.tolerate[slice] = 1;
    send_paused(item, 6);
    core_wait(40);
    expect_aborted(slice, 209, 1, item.seq, 0, item);
    models[slice].counts[CNT_ABORTED]++;
    rx_reset_pulse(slice, RX_RESET_MIN);
    rx_reset_recover(slice, 0, cycles);
    wait_slice_quiet(slice, 3000, rule);
    core_wait(40);
    foreach (early[i]) begin
      bit waiting;
      waiting = 0;
      foreach (pending_events[slice][j]) if (pending_events[slice][j] == early[i]) waiting = 1;
      if (waiting) continue;
      models[slice].counts[early[i].value[3:0] == EV_DONE ? CNT_DONE : CNT_NOT_PLACED]++;
    end
    for (int j = pending_events[slice].size() - 1; j >= 0; j--) begin
      bit mine;
      mine = 0;
      foreach (early[i]) if (pending_events[slice][j] == early[i]) mine = 1;
      if (mine) pending_events[slice].delete(j);
    end

    send(again);
    wait_slice_quiet(slice, 3000, rule);
    memory.tolerate[slice] = 0;
    ctx_check(slice, 209);
  endtask

  // Run start after in-order data
  task automatic run_start_moves(int slice, bit other_first);
    string        rule;
    directed_conn c;
    directed_conn other;
    int           tag;
    int           other_tag;
    int           data_start;
    bit [63:0]    base;
    bit [191:0]   row;
    rule = other_first ? "run start after in-order data, another connection between" :
                         "run start after in-order data, run extended first";
    open_directed(slice, 210, 0, 0, other_first, c);
    open_directed(slice, 211, 1, 1, 1, other);
    buffer_tag(slice, 210, 64'h2000, tag, base);
    buffer_tag(slice, 211, 64'h1000, other_tag, base);
    data_start = c.data_pdu(tag, 100, 3000) + c.header_size();
    void'(c.data_pdu(tag, 3100, 40));
    send(c.take(data_start + 100));
    send(c.piece(data_start + 1000, 100));
    send(c.piece(data_start + 100, 200));
    wait_slice_quiet(slice, 3000, rule);
    ctx_read(slice, 210, row);
    if (row[143:128] != 16'd700 || row[159:144] != 16'd100)
      bench_error($sformatf("%s: slice %0d row reads run start %0d length %0d, expected 700 and 100", rule, slice,
                            row[143:128], row[159:144]));

    if (other_first) begin
      void'(other.data_pdu(other_tag, 0, 150));
      send(other.take(other.left()));
      send(c.piece(data_start + 300, 700));
      send(c.piece(data_start + 1100, c.stream.size() - data_start - 1100));
    end else begin
      send(c.piece(data_start + 1100, 500));
      send(c.piece(data_start + 300, 700));
      send(c.piece(data_start + 1600, c.stream.size() - data_start - 1600));
    end
    c.sent = c.stream.size();
    wait_slice_quiet(slice, 3000, rule);
    ctx_check(slice, 210);
  endtask

  // Teardown on an idle slice
  task automatic teardown_idle(int slice);
    string        rule;
    directed_conn c;
    int           tag;
    int           start;
    bit [63:0]    base;
    rule = "teardown, then open on an idle slice";
    open_directed(slice, 212, 0, 1, 1, c);
    buffer_tag(slice, 212, 64'h1000, tag, base);
    void'(c.data_pdu(tag, 0, 40));
    start = c.data_pdu(tag, 40, 100, 1);
    send(c.take(start + c.header_size() + 2));
    wait_slice_quiet(slice, 3000, rule);
    core_wait(64);

    open_directed(slice, 212, 0, 1, 1, c);
    void'(c.data_pdu(tag, 140, 50));
    send(c.take(c.left()));
    wait_slice_quiet(slice, 3000, rule);
    ctx_check(slice, 212);
  endtask

  // Teardown with the next segment in flight
  task automatic teardown_closed_drop(int slice);
    string        rule;
    directed_conn c;
    int           tag;
    int           start;
    bit [31:0]    value;
    bit [63:0]    base;
    rule = "teardown with the next segment in flight";
    open_directed(slice, 213, 1, 1, 0, c);
    buffer_tag(slice, 213, 64'h1000, tag, base);
    start = c.data_pdu(tag, 0, 100, 1);
    send(c.take(c.header_size()));
    send(c.take(40));
    wait_slice_quiet(slice, 3000, rule);
    reg_read(window(slice, WIN_COUNTERS + 8'(4 * CNT_CLOSED_DROP)), value);
    if (value != models[slice].counts[CNT_CLOSED_DROP])
      bench_error($sformatf("%s: slice %0d CNT_CLOSED_DROP reads %0d, expected %0d", rule, slice, value,
                            models[slice].counts[CNT_CLOSED_DROP]));
  endtask

  task automatic context_rows_errors();
    fork
      stop_row_short(0);
      stop_row_crc(1);
      stop_other_conn(2);
      stop_at_pdu_end(3);
      stop_reopen(4);
      stop_long_skip(5);
      teardown_idle(6);
      begin
        teardown_closed_drop(7);
        pool_short_header(7);
      end
    join
  endtask

  task automatic context_rows_ooo();
    fork
      run_start_moves(2, 1);
      run_start_moves(3, 0);
    join
  endtask

  // Context read beside the write buffer's drain
  task automatic read_beside_drain(directed_conn a, directed_conn b, int tag_a, int tag_b, int trial,
                                   int first_length, int hold_after, output bit failed);
    string       rule;
    segment_item first;
    int          slice;
    slice = a.slice;
    rule = $sformatf("context read beside the drain, slice %0d trial %0d", slice, trial);
    void'(a.data_pdu(tag_a, 800 * trial, 800));
    void'(b.data_pdu(tag_b, 200 * trial, 200));
    send(b.take(b.header_size() + 100));
    send(a.take(a.header_size() + 200));
    wait_slice_quiet(slice, 3000, rule);
    core_wait(20);

    // segments queue behind a held placement port
    first = a.take(first_length);
    send(first);
    for (int i = 0; i < 6; i++) send(b.take(4));
    for (int i = 0; i < 3; i++) send(a.take(100));
    while (first.beats_accepted == 0) @(posedge core_clk);
    core_wait(hold_after);
    pl_ready_hold[slice] = 1;
    core_wait(73);
    pl_ready_hold[slice] = 0;
    send(a.take(a.left()));
    send(b.take(b.left()));
    wait_slice_quiet(slice, 3000, rule);
    failed = !slice_quiet(slice);
  endtask

  // The race needs an exact cycle, so each slice tries a few hold times and stops at its first failure.
  task automatic drain_race_trials(int slice, int first_length);
    directed_conn a;
    directed_conn b;
    int           tag_a;
    int           tag_b;
    int           holds [5];
    bit           failed;
    bit [63:0]    base;
    open_directed(slice, 214, 0, 1, 1, a);
    open_directed(slice, 215, 1, 0, 0, b);
    buffer_tag(slice, 214, 64'h1_0000, tag_a, base);
    buffer_tag(slice, 215, 64'h1_0000, tag_b, base);
    holds = '{10, 12, 14, 18, 20};
    foreach (holds[i]) begin
      read_beside_drain(a, b, tag_a, tag_b, i, first_length, holds[i], failed);
      if (failed) break;
    end
  endtask

  task automatic context_rows_order();
    ev_ready_percent = 100;
    for (int s = 4; s < SLICES; s++) pl_ready_percent[s] = 100;
    fork
      drain_race_trials(4, 164);
      drain_race_trials(5, 164);
      drain_race_trials(6, 164);
      drain_race_trials(7, 82);
    join
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    stream_config cfg;
    realtime      idle_start;
    realtime      idle_end;
    realtime      full_start;
    realtime      full_end;
    longint       cycles_start;
    real          lowest;
    setup_rings(6);
    next_tag = 0;
    cfg = plain_config();
    cfg.percent_control = 100;
    cfg.segment_min = 536;
    cfg.segment_max = 1448;
    cfg.data_min = 4096;
    cfg.data_max = 8192;
    cfg.command_min = 1024;
    cfg.command_max = 131072;
    for (int s = 0; s < SLICES; s++) begin
      add_connection(s, random.range(0, 127), s % 2, 1, 1, cfg, 1, 64'h40_0000, 100);
      add_connection(s, random.range(128, 255), (s + 1) % 2, s % 4 < 2, 1, cfg, 1, 64'h40_0000, 100);
      traffic_depth[s] = 96;
    end

    // idle window: connections open, no traffic
    wait_quiet(4000, "before idle window");
    idle_start = $realtime;
    core_wait(1500);
    idle_end = $realtime;

    // full load: a beat offered on every rx cycle
    for (int s = 0; s < SLICES; s++) traffic_on[s] = 1;
    core_wait(400);
    full_start = $realtime;
    cycles_start = core_cycles;
    for (int s = 0; s < SLICES; s++) begin
      rx_offered[s] = 0;
      rx_accepted[s] = 0;
      rx_counting[s] = 1;
    end
    core_wait(3000);
    for (int s = 0; s < SLICES; s++) rx_counting[s] = 0;
    full_end = $realtime;

    lowest = 100.0;
    for (int s = 0; s < SLICES; s++) begin
      real rate;
      rate = rx_offered[s] == 0 ? 0.0 : 100.0 * real'(rx_accepted[s]) / real'(rx_offered[s]);
      $display("MEASURE workload slice %0d: %0d of %0d offered beats taken (%0.2f%%)", s, rx_accepted[s],
               rx_offered[s], rate);
      if (rate < lowest) lowest = rate;
      if (rx_offered[s] < (full_end - full_start) / 2.56 * 0.95)
        bench_error($sformatf("workload: slice %0d was offered a beat on only %0d rx cycles", s, rx_offered[s]));
    end
    $display("FIGURE line_rate_pct %0d", $rtoi(lowest));
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
    $display("FIGURE full_start_ns %0d", $rtoi(full_start));
    $display("FIGURE full_end_ns %0d", $rtoi(full_end));
    $display("FIGURE cycles %0d", core_cycles - cycles_start);
    if (lowest < 100.0) bench_error($sformatf("workload: line rate %0.2f%%, the requirement is 100%%", lowest));

    // the engine stops offering; PDUs cut short leave nothing due
    for (int s = 0; s < SLICES; s++) traffic_on[s] = 0;
    wait_quiet(8000, "workload drain");
    close_all("workload close");
    control_rates();
  endtask

endmodule
