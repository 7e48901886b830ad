// AXI4-Lite register file with the tag command and slice register bus.
module pdu_register_file (
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             core_rst_n,
  input  logic             gate_open,

  // AXI4-LITE SLAVE
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      s_axi_awaddr,  // byte lanes ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      s_axi_araddr,  // byte lanes ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  // TAG COMMANDS
  output logic             tag_cmd_req,
  output logic             tag_cmd_write,
  output logic [10:0]      tag_cmd_index,
  output logic [107:0]     tag_cmd_entry,
  input  logic             tag_cmd_ack,
  input  logic [107:0]     tag_cmd_rdata,
  input  logic             tag_fence_pending,  // core_clk, read without a synchronizer

  // SLICE REGISTER BUS
  output logic [7:0]       host_req,
  output logic             host_we,
  output logic [7:0]       host_addr,
  output logic [31:0]      host_wdata,
  input  logic [7:0]       host_ack,
  input  logic [8*32-1:0]  host_rdata,

  // GATE CONTROLLER
  output logic [7:0]       host_pending,
  output logic             tag_work_pending
);

  localparam logic [31:0] ID_VALUE = 32'h5044_5531;

  // Word index within the low 8 KiB (address bits [12:2])
  localparam logic [10:0] WORD_ID = 11'h000;
  localparam logic [10:0] WORD_STATUS = 11'h001;
  localparam logic [10:0] WORD_TAG_INDEX = 11'h004;
  localparam logic [10:0] WORD_TAG_ADDR_LO = 11'h005;
  localparam logic [10:0] WORD_TAG_ADDR_HI = 11'h006;
  localparam logic [10:0] WORD_TAG_LEN = 11'h007;
  localparam logic [10:0] WORD_TAG_OWNER = 11'h008;
  localparam logic [10:0] WORD_TAG_CMD = 11'h009;

  localparam logic [31:0] COMMAND_WRITE = 32'd1;
  localparam logic [31:0] COMMAND_READ = 32'd2;

  // WRITE CHANNELS
  logic        write_address_held;
  logic        write_data_held;
  logic [10:0] write_word;
  logic        write_low;             // address below 8 KiB
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        aw_handshake;
  logic        w_handshake;
  logic        b_handshake;

  assign aw_handshake = s_axi_awvalid && s_axi_awready;
  assign w_handshake = s_axi_wvalid && s_axi_wready;
  assign b_handshake = s_axi_bvalid && s_axi_bready;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      write_address_held <= (write_address_held || aw_handshake) && !b_handshake;
      write_data_held <= (write_data_held || w_handshake) && !b_handshake;
      s_axi_awready <= !((write_address_held || aw_handshake) && !b_handshake);
      s_axi_wready <= !((write_data_held || w_handshake) && !b_handshake);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_handshake) begin
      write_word <= s_axi_awaddr[12:2];
      write_low <= (s_axi_awaddr[31:13] == 19'd0);
    end
    if (w_handshake) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // READ CHANNELS
  logic        read_address_held;
  logic [10:0] read_word;
  logic        read_low;
  logic        ar_handshake;
  logic        r_handshake;

  assign ar_handshake = s_axi_arvalid && s_axi_arready;
  assign r_handshake = s_axi_rvalid && s_axi_rready;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_address_held <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      read_address_held <= (read_address_held || ar_handshake) && !r_handshake;
      s_axi_arready <= !((read_address_held || ar_handshake) && !r_handshake);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_handshake) begin
      read_word <= s_axi_araddr[12:2];
      read_low <= (s_axi_araddr[31:13] == 19'd0);
    end
  end

  // ACCESS SELECT
  // gate_open comes from the clock root at the south edge and feeds most of the access decisions, so it is
  // taken on a cfg_clk register first. The copy rises one cfg cycle late, after the slices have opened, and
  // a core reset is still seen at once through core_rst_n.
  logic open_copy;

  always_ff @(posedge cfg_clk) begin
    open_copy <= gate_open;
  end

  logic host_idle;
  logic core_ready;
  logic start_read;
  logic start_write;

  // One access runs at a time, the read first, because both can need the shared slice bus.
  assign host_idle = !(|host_pending);
  assign core_ready = core_rst_n && open_copy;
  assign start_read = host_idle && read_address_held && !s_axi_rvalid;
  assign start_write = host_idle && write_address_held && write_data_held && !s_axi_bvalid && !start_read;

  // ADDRESS DECODE
  logic       read_window;
  logic [2:0] read_slice;
  logic       write_window;
  logic [2:0] write_slice;
  logic       write_full_word;

  assign read_window = read_low && (read_word[10:9] == 2'b10);
  assign read_slice = read_word[8:6];
  assign write_window = write_low && (write_word[10:9] == 2'b10);
  assign write_slice = write_word[8:6];
  assign write_full_word = (write_strobe == 4'hF);

  // TAG REGISTERS
  logic [10:0] tag_index;
  logic [31:0] tag_addr_lo;
  logic [31:0] tag_addr_hi;
  logic [31:0] tag_len;
  logic [2:0]  tag_owner_slice;
  logic [7:0]  tag_owner_conn;
  logic        tag_owner_valid;
  logic [31:0] tag_owner;
  logic        tag_busy;
  logic        local_write;
  logic [31:0] command;
  logic        command_write;
  logic        command_error;
  logic        command_start;

  assign tag_owner = {tag_owner_valid, 7'd0, 8'd0, tag_owner_conn, 5'd0, tag_owner_slice};
  // The fence of a command that the core domain has taken runs on through a cfg reset, so it holds
  // busy on its own after the reset has cleared the handshake.
  assign tag_busy = tag_work_pending || tag_cmd_ack || tag_fence_pending;
  assign local_write = start_write && write_low;

  // A command is the whole written word, unwritten lanes read as zero, so only 1 and 2 start one.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      command[8*lane +: 8] = write_data[8*lane +: 8] & {8{write_strobe[lane]}};
    end
  end

  assign command_write = local_write && (write_word == WORD_TAG_CMD) && ((command == COMMAND_WRITE) || (command == COMMAND_READ));
  assign command_error = tag_busy || !core_ready;
  assign command_start = command_write && !command_error;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      tag_index <= '0;
      tag_addr_lo <= '0;
      tag_addr_hi <= '0;
      tag_len <= '0;
      tag_owner_slice <= '0;
      tag_owner_conn <= '0;
      tag_owner_valid <= 1'b0;
    end else begin
      // Read completion first, so that a host write in the same cycle wins
      if (tag_cmd_req && tag_cmd_ack && !tag_cmd_write) begin
        tag_addr_lo <= tag_cmd_rdata[31:0];
        tag_addr_hi <= tag_cmd_rdata[63:32];
        tag_len <= tag_cmd_rdata[95:64];
        tag_owner_slice <= tag_cmd_rdata[98:96];
        tag_owner_conn <= tag_cmd_rdata[106:99];
        tag_owner_valid <= tag_cmd_rdata[107];
      end
      if (local_write) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write_strobe[lane]) begin
            if (write_word == WORD_TAG_ADDR_LO) begin
              tag_addr_lo[8*lane +: 8] <= write_data[8*lane +: 8];
            end
            if (write_word == WORD_TAG_ADDR_HI) begin
              tag_addr_hi[8*lane +: 8] <= write_data[8*lane +: 8];
            end
            if (write_word == WORD_TAG_LEN) begin
              tag_len[8*lane +: 8] <= write_data[8*lane +: 8];
            end
          end
        end
        if (write_word == WORD_TAG_INDEX) begin
          if (write_strobe[0]) begin
            tag_index[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            tag_index[10:8] <= write_data[10:8];
          end
        end
        if (write_word == WORD_TAG_OWNER) begin
          if (write_strobe[0]) begin
            tag_owner_slice <= write_data[2:0];
          end
          if (write_strobe[1]) begin
            tag_owner_conn <= write_data[15:8];
          end
          if (write_strobe[3]) begin
            tag_owner_valid <= write_data[31];
          end
        end
      end
    end
  end

  // TAG COMMAND HANDSHAKE
  // The command is copied at its start, so the host can stage the next entry while this one runs.
  always_ff @(posedge cfg_clk) begin
    if (command_start) begin
      tag_cmd_write <= (command == COMMAND_WRITE);
      tag_cmd_index <= tag_index;
      tag_cmd_entry <= {tag_owner_valid, tag_owner_conn, tag_owner_slice, tag_len, tag_addr_hi, tag_addr_lo};
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      tag_cmd_req <= 1'b0;
      tag_work_pending <= 1'b0;
    end else if (command_start) begin
      tag_cmd_req <= 1'b1;
      tag_work_pending <= 1'b1;
    end else begin
      // A core reset ends the command, and the sweep that follows clears the table anyway
      if (tag_cmd_ack || !core_rst_n) begin
        tag_cmd_req <= 1'b0;
      end
      if (!tag_cmd_req && !tag_cmd_ack) begin
        tag_work_pending <= 1'b0;
      end
    end
  end

  // SLICE BUS HANDSHAKE
  logic       window_start;
  logic [2:0] window_slice;
  logic [7:0] window_select;
  logic       window_error;
  logic       window_stalled;
  logic       window_begin;
  logic       window_staged;          // bus driven, request follows on the next edge
  logic       host_waiting;
  logic       host_acked;
  logic       ack_seen;
  logic       host_abort;
  logic       host_done;
  logic [31:0] host_read_data;

  assign window_start = (start_read && read_window) || (start_write && write_window);
  assign window_slice = start_read ? read_slice : write_slice;
  assign window_select = 8'd1 << window_slice;
  assign window_error = !core_ready || (!start_read && !write_full_word);

  // Wait while the slice still holds the acknowledge of an access cut short by a reset. A copy
  // one cfg edge old is enough, because without a request the acknowledge can only fall. The
  // pending access is also released on the copy, which keeps the eight acknowledges, a core_clk
  // path from across the die, off everything but this register and ack_seen.
  logic [7:0] ack_copy;

  always_ff @(posedge cfg_clk) begin
    ack_copy <= host_ack;
  end

  assign window_stalled = |(ack_copy & window_select);
  assign window_begin = window_start && !window_error && !window_stalled;

  // The read data is taken one cfg edge after the acknowledge is first seen, which gives the
  // host_rdata paths two cfg cycles (a multicycle exception in the constraints).
  assign host_waiting = |host_req;
  assign host_acked = |(host_ack & host_req);
  assign host_abort = host_waiting && !core_ready;
  assign host_done = host_waiting && (ack_seen || host_abort);

  always_comb begin
    host_read_data = '0;
    for (int slice = 0; slice < 8; slice++) begin
      host_read_data = host_read_data | (host_rdata[32*slice +: 32] & {32{host_pending[slice]}});
    end
  end

  // The bus is driven one cfg cycle ahead of host_req and changes only when no access is pending,
  // so the slices take it at least two core cycles old (a multicycle exception in the constraints).
  always_ff @(posedge cfg_clk) begin
    if (window_begin) begin
      host_we <= !start_read;
      host_addr <= {(start_read ? read_word[5:0] : write_word[5:0]), 2'b00};
      host_wdata <= write_data;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      host_pending <= '0;
      window_staged <= 1'b0;
    end else if (window_begin) begin
      host_pending <= window_select;
      window_staged <= 1'b1;
    end else if (window_staged) begin
      window_staged <= 1'b0;
    end else if (!host_waiting && !(|(ack_copy & host_pending))) begin
      host_pending <= '0;
    end
  end

  // A window starts only with no access pending, so host_req needs no term of window_begin.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      host_req <= '0;
    end else if (window_staged) begin
      host_req <= host_pending;
    end else if (host_done) begin
      host_req <= '0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= host_acked && !host_done;
    end
  end

  // The state means nothing from power-up until a reset has reached it, so the assertions wait until
  // cfg_rst_n has been low on two cfg_clk edges. Only the first two edges can show a low that no pin
  // drove, because the synchronizer's flops and the restart hold power up at any level, and a real
  // reset always gives two low edges after the divider restarts. Each low edge shifts a 16-bit mark
  // into a chain and only a full chain counts, so a start from all ones never arms the assertions
  // early. The chain is sampled with the property, because the disable condition reads current
  // values. It feeds the assertions alone and leaves no cell.
  localparam int          MARK_EDGES = 2;
  localparam logic [15:0] RESET_MARK = 16'h5A3C;
  localparam logic [MARK_EDGES-1:0][15:0] MARK_CHAIN = {MARK_EDGES{RESET_MARK}};

  logic [MARK_EDGES-1:0][15:0] reset_mark;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reset_mark <= {reset_mark[MARK_EDGES-2:0], RESET_MARK};
    end
  end

  // BUS ASSERTIONS
  // Premises of the two multicycle exceptions on the slice bus.
  bus_stable_while_requested: assert property (
    @(posedge cfg_clk) disable iff (!cfg_rst_n)
    (reset_mark == MARK_CHAIN && |host_req) |-> $stable({host_we, host_addr, host_wdata})
  ) else $error("host bus changed while host_req was high");

  for (genvar slice = 0; slice < 8; slice++) begin : g_read_stable
    read_data_stable_while_acked: assert property (
      @(posedge cfg_clk) disable iff (!cfg_rst_n)
      (reset_mark == MARK_CHAIN && host_ack[slice] && $past(host_ack[slice])) |-> $stable(host_rdata[32*slice +: 32])
    ) else $error("host_rdata of slice %0d changed while host_ack was high", slice);
  end

  // LOCAL READ DATA
  logic [31:0] local_read_data;

  always_comb begin
    local_read_data = '0;
    if (read_low) begin
      case (read_word)
        WORD_ID: local_read_data = ID_VALUE;
        WORD_STATUS: local_read_data = {29'd0, tag_busy, open_copy, !core_rst_n};
        WORD_TAG_INDEX: local_read_data = {21'd0, tag_index};
        WORD_TAG_ADDR_LO: local_read_data = tag_addr_lo;
        WORD_TAG_ADDR_HI: local_read_data = tag_addr_hi;
        WORD_TAG_LEN: local_read_data = tag_len;
        WORD_TAG_OWNER: local_read_data = tag_owner;
        WORD_TAG_CMD: local_read_data = {31'd0, tag_busy};
        default: local_read_data = '0;
      endcase
    end
  end

  // RESPONSES
  logic read_error;
  logic write_error;

  assign s_axi_rresp = {read_error, 1'b0};
  assign s_axi_bresp = {write_error, 1'b0};

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (r_handshake) begin
      s_axi_rvalid <= 1'b0;
    end else if (start_read && (!read_window || window_error)) begin
      s_axi_rvalid <= 1'b1;
    end else if (host_done && !host_we) begin
      s_axi_rvalid <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_error <= 1'b0;
      s_axi_rdata <= '0;
    end else if (start_read && !read_window) begin
      read_error <= 1'b0;
      s_axi_rdata <= local_read_data;
    end else if (start_read && window_error) begin
      read_error <= 1'b1;
      s_axi_rdata <= '0;
    end else if (host_done && !host_we) begin
      read_error <= host_abort;
      s_axi_rdata <= host_abort ? 32'd0 : host_read_data;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (b_handshake) begin
      s_axi_bvalid <= 1'b0;
    end else if (start_write && (!write_window || window_error)) begin
      s_axi_bvalid <= 1'b1;
    end else if (host_done && host_we) begin
      s_axi_bvalid <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_error <= 1'b0;
    end else if (start_write && !write_window) begin
      write_error <= command_write && command_error;
    end else if (start_write && window_error) begin
      write_error <= 1'b1;
    end else if (host_done && host_we) begin
      write_error <= host_abort;
    end
  end

endmodule
