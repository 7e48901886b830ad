// Tag table access for the slices' lookups and the host's tag commands.
module pdu_tag_unit (
  input  logic             core_clk,
  input  logic             core_rst_n,

  // SLICE LOOKUPS
  input  logic [7:0]       tag_req,
  input  logic [8*11-1:0]  tag_req_tag,
  input  logic [8*8-1:0]   tag_req_conn,
  output logic [7:0]       tag_resp,
  output logic [7:0]       tag_resp_hit,

  // FENCE AND SWEEP
  output logic             tag_fence_req,
  output logic [10:0]      tag_fence_tag,
  input  logic [7:0]       tag_fence_ack,
  output logic             tag_fence_pending,
  input  logic [7:0]       relay_held,         // port register and spare of each south relay
  input  logic [3:0]       relay_left,
  output logic             tag_swept,

  // HOST COMMANDS
  input  logic             tag_cmd_req,
  input  logic             tag_cmd_write,
  input  logic [10:0]      tag_cmd_index,
  input  logic [107:0]     tag_cmd_entry,
  output logic             tag_cmd_ack,
  output logic [107:0]     tag_cmd_rdata,

  // TABLE
  output logic             table_ce,
  output logic             table_we,
  output logic [10:0]      table_addr,
  output logic [116:0]     table_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [116:0]     table_rdata  // [116:108] are always zero
  /* verilator lint_on UNUSEDSIGNAL */
);

  // SWEEP
  logic [10:0] sweep_index;
  logic        sweeping;

  assign sweeping = !tag_swept;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_index <= '0;
      tag_swept <= 1'b0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 11'd1;
      tag_swept <= &sweep_index;
    end
  end

  // PENDING LOOKUPS
  // A request lands on plain registers before anything else sees it, because the wire from a slice
  // takes most of a cycle. Its tag and connection are kept from there while it waits, and the table
  // is read one cycle after the landing at the earliest.
  logic [7:0]      landed;
  logic [8*11-1:0] landed_tag;
  logic [8*8-1:0]  landed_conn;
  logic [7:0]      pending;
  logic [7:0]      request;
  logic [8*11-1:0] held_tag;
  logic [8*8-1:0]  held_conn;
  logic [8*11-1:0] request_tag;
  logic [8*8-1:0]  request_conn;

  always_ff @(posedge core_clk) begin
    landed <= tag_req;
    landed_tag <= tag_req_tag;
    landed_conn <= tag_req_conn;
  end

  // The landing registers take no reset. A slice's tag_req is reset a cycle after this unit, and no
  // lookup is granted before the sweep has ended.
  assign request = landed | pending;

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (landed[slice]) begin
        held_tag[11*slice +: 11] <= landed_tag[11*slice +: 11];
        held_conn[8*slice +: 8] <= landed_conn[8*slice +: 8];
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      request_tag[11*slice +: 11] = landed[slice] ? landed_tag[11*slice +: 11] : held_tag[11*slice +: 11];
      request_conn[8*slice +: 8] = landed[slice] ? landed_conn[8*slice +: 8] : held_conn[8*slice +: 8];
    end
  end

  // HOST ARBITRATION
  logic       host_reading;
  logic       host_want;
  logic [6:0] host_wait;
  logic       host_forced;
  logic       host_grant;

  assign host_want = tag_cmd_req && tag_swept && !tag_cmd_ack && !host_reading && !tag_fence_pending;
  assign host_forced = host_want && host_wait[6];
  assign host_grant = host_forced || (host_want && !(|request));

  // The host takes the cycle after 64 cycles of waiting, so a slice loses at most one cycle to it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      host_wait <= '0;
    end else if (host_want && !host_grant) begin
      host_wait <= host_wait + 7'd1;
    end else begin
      host_wait <= '0;
    end
  end

  // ROUND-ROBIN LOOKUP GRANT
  // The order of the slices is decoded from the registered mask, and a slice wins when no slice ahead of it
  // requests. Slices above the last grant come first, in index order, then the rest.
  logic [7:0] priority_mask;
  logic [7:0] ahead [8];
  logic [7:0] lookup_grant;

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      for (int other = 0; other < 8; other++) begin
        if (priority_mask[slice] == priority_mask[other]) begin
          ahead[slice][other] = other < slice;
        end else begin
          ahead[slice][other] = priority_mask[other];
        end
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      lookup_grant[slice] = request[slice] && !(|(request & ahead[slice])) && tag_swept && !host_forced;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending <= '0;
      priority_mask <= '0;
    end else begin
      pending <= request & ~lookup_grant;
      if (|lookup_grant) begin
        priority_mask <= ~(lookup_grant | (lookup_grant - 8'd1));
      end
    end
  end

  // LOOKUP SELECT
  logic [10:0] lookup_tag;

  always_comb begin
    lookup_tag = '0;
    for (int slice = 0; slice < 8; slice++) begin
      if (lookup_grant[slice]) begin
        lookup_tag = lookup_tag | request_tag[11*slice +: 11];
      end
    end
  end

  // TABLE PORT
  assign table_ce = sweeping || host_grant || (|lookup_grant);
  assign table_we = sweeping || (host_grant && tag_cmd_write);
  // Sweep, host and lookup never share a cycle, so the address is an OR of the three.
  assign table_addr = (sweep_index & {11{sweeping}}) | (tag_cmd_index & {11{host_grant}}) | lookup_tag;
  assign table_wdata = {9'd0, tag_cmd_entry & {108{tag_swept}}};

  // RESPONSES
  // The pulse and the hit are registered here, beside the table, and reach the slices a cycle after the read.
  // The address and length take the same edge in a copy for each side in the spine (pdu_tag_answer), outside
  // this unit's region, because the SRAM's access time and up to 500 um of wire to a north-row slice do not fit
  // one cycle together.
  logic [7:0] answer;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      answer <= '0;
      tag_resp <= '0;
    end else begin
      answer <= lookup_grant;
      tag_resp <= answer;
    end
  end

  // Each slice keeps the connection of its granted lookup, and the one answered is selected by the registered
  // answer while the table is read. No select sits behind the grant, and the table's output meets a single
  // compare.
  logic [8*8-1:0] granted_conn;
  logic [7:0]     answer_conn;
  logic           conn_match;

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (lookup_grant[slice]) begin
        granted_conn[8*slice +: 8] <= request_conn[8*slice +: 8];
      end
    end
  end

  always_comb begin
    answer_conn = '0;
    for (int slice = 0; slice < 8; slice++) begin
      answer_conn = answer_conn | (granted_conn[8*slice +: 8] & {8{answer[slice]}});
    end
  end

  assign conn_match = table_rdata[107] && (table_rdata[106:99] == answer_conn);

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      tag_resp_hit[slice] <= conn_match && (table_rdata[98:96] == 3'(slice));
    end
  end

  // HOST READ
  always_ff @(posedge core_clk) begin
    if (host_reading) begin
      tag_cmd_rdata <= table_rdata[107:0];
    end
  end

  // FENCE
  // The acknowledges land on plain registers. A south slice acknowledges once its writes have reached
  // its relay in the spine, so the fence then also waits for every write that the relay held two
  // cycles before all acknowledges had landed, the cycle whose handshakes the last one counted. The
  // relay's flags land here on two registers and its leave pulse on one, so both describe that
  // cycle. The relay passes its writes in order, so each leave pulse after it takes a counted write.
  logic [7:0] ack_seen;
  logic [1:0] held_seen [4];
  logic [1:0] held_before [4];
  logic [3:0] left_seen;
  logic       acked;                    // every acknowledge of the fence has landed
  logic       counted;                  // the relays' writes were counted in an earlier cycle
  logic [1:0] relay_wait [4];
  logic [1:0] relay_count [4];
  logic [1:0] relay_left_over [4];      // counted writes still in each relay after this cycle
  logic       relays_clear;
  logic       fence_done;

  always_ff @(posedge core_clk) begin
    ack_seen <= tag_fence_ack;
    for (int relay = 0; relay < 4; relay++) begin
      held_seen[relay] <= relay_held[2*relay +: 2];
      held_before[relay] <= held_seen[relay];
    end
    left_seen <= relay_left;
  end

  assign acked = tag_fence_req && (&ack_seen);

  always_comb begin
    relays_clear = 1'b1;
    for (int relay = 0; relay < 4; relay++) begin
      if (counted) begin
        relay_count[relay] = relay_wait[relay];
      end else begin
        relay_count[relay] = 2'(held_before[relay][0]) + 2'(held_before[relay][1]);
      end
      relay_left_over[relay] = relay_count[relay] - 2'(left_seen[relay] && relay_count[relay] != 2'd0);
      relays_clear = relays_clear && relay_left_over[relay] == 2'd0;
    end
  end

  assign fence_done = acked && relays_clear;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counted <= 1'b0;
    end else begin
      counted <= acked && !fence_done;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int relay = 0; relay < 4; relay++) begin
      relay_wait[relay] <= relay_left_over[relay];
    end
  end

  // A new fence is raised only once every acknowledge of the previous one has dropped. The request rises the
  // cycle after the table write, because an answer read before the write is still in the response register
  // then, and a slice must see that answer before the fence that it belongs ahead of.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tag_fence_pending <= 1'b0;
      tag_fence_req <= 1'b0;
    end else begin
      if (host_grant && tag_cmd_write) begin
        tag_fence_pending <= 1'b1;
      end else if (fence_done) begin
        tag_fence_pending <= 1'b0;
      end
      if (fence_done) begin
        tag_fence_req <= 1'b0;
      end else if (tag_fence_pending && !(|ack_seen)) begin
        tag_fence_req <= 1'b1;
      end
    end
  end

  // The written index is kept for the slices until the next write, which comes only after this fence.
  always_ff @(posedge core_clk) begin
    if (host_grant && tag_cmd_write) begin
      tag_fence_tag <= tag_cmd_index;
    end
  end

  // The state means nothing from power-up until a reset has reached it, so the assertions wait until
  // the reset has been low on four edges. Only the first two edges can show a low that no pin drove,
  // because the synchronizer's flops power up at any level, and a core reset lasts at least 18
  // cycles. Each low edge shifts a 16-bit mark into a chain and only a full chain counts, so a start
  // from all ones never arms the assertions early and a random one would need at least two places
  // holding the mark. The chain is sampled with the property, because the disable condition reads
  // current values. It feeds the assertions alone and leaves no cell.
  localparam int          MARK_EDGES = 4;
  localparam logic [15:0] RESET_MARK = 16'h5A3C;
  localparam logic [MARK_EDGES-1:0][15:0] MARK_CHAIN = {MARK_EDGES{RESET_MARK}};

  logic [MARK_EDGES-1:0][15:0] reset_mark;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_mark <= {reset_mark[MARK_EDGES-2:0], RESET_MARK};
    end
  end

  // Premise of the multicycle exception on tag_fence_tag: the index changes only in a cycle with the
  // request low, so a slice that first sees the request has a copy of the index two edges old.
  fence_tag_stable: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    (reset_mark == MARK_CHAIN && $changed(tag_fence_tag)) |-> !tag_fence_req
  ) else $error("tag_fence_tag changed while tag_fence_req was high");

  // COMMAND HANDSHAKE
  logic command_held;

  // A request that drops before its command completes (cfg reset) gets no acknowledge, so that a later request
  // is never answered by the end of an older fence.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      host_reading <= 1'b0;
      command_held <= 1'b0;
      tag_cmd_ack <= 1'b0;
    end else begin
      host_reading <= host_grant && !tag_cmd_write;
      if (host_grant) begin
        command_held <= 1'b1;
      end else if (!tag_cmd_req || tag_cmd_ack) begin
        command_held <= 1'b0;
      end
      if (tag_cmd_ack) begin
        tag_cmd_ack <= tag_cmd_req;
      end else begin
        tag_cmd_ack <= (host_reading || fence_done) && command_held && tag_cmd_req;
      end
    end
  end

endmodule
