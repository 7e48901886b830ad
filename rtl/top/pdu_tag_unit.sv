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
  output logic [8*64-1:0]  tag_resp_addr,
  output logic [8*32-1:0]  tag_resp_len,

  // FENCE AND SWEEP
  output logic             tag_fence_req,
  input  logic [7:0]       tag_fence_ack,
  output logic             tag_fence_pending,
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
  logic [7:0]      pending;
  logic [7:0]      request;
  logic [8*11-1:0] held_tag;
  logic [8*8-1:0]  held_conn;

  assign request = tag_req | pending;

  // Keep each slice's tag and connection, because the request fields are only valid with the pulse.
  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (tag_req[slice]) begin
        held_tag[11*slice +: 11] <= tag_req_tag[11*slice +: 11];
        held_conn[8*slice +: 8] <= tag_req_conn[8*slice +: 8];
      end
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
  logic [7:0] priority_mask;
  logic [7:0] masked_request;
  logic [7:0] candidates;
  logic [7:0] first_candidate;
  logic [7:0] lookup_grant;

  assign masked_request = request & priority_mask;
  assign candidates = (|masked_request) ? masked_request : request;
  assign first_candidate = candidates & (~candidates + 8'd1);
  assign lookup_grant = first_candidate & {8{tag_swept && !host_forced}};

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
  logic [7:0]  lookup_conn;

  always_comb begin
    lookup_tag = '0;
    lookup_conn = '0;
    for (int slice = 0; slice < 8; slice++) begin
      if (lookup_grant[slice]) begin
        lookup_tag = lookup_tag | (tag_req[slice] ? tag_req_tag[11*slice +: 11] : held_tag[11*slice +: 11]);
        lookup_conn = lookup_conn | (tag_req[slice] ? tag_req_conn[8*slice +: 8] : held_conn[8*slice +: 8]);
      end
    end
  end

  // TABLE PORT
  assign table_ce = sweeping || host_grant || (|lookup_grant);
  assign table_we = sweeping || (host_grant && tag_cmd_write);
  assign table_addr = sweeping ? sweep_index : (host_grant ? tag_cmd_index : lookup_tag);
  assign table_wdata = {9'd0, tag_cmd_entry & {108{tag_swept}}};

  // RESPONSES
  logic [7:0] response_conn;
  logic       conn_match;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tag_resp <= '0;
    end else begin
      tag_resp <= lookup_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (|lookup_grant) begin
      response_conn <= lookup_conn;
    end
  end

  // The slices register these straight from the table output, so nothing but the owner check sits here.
  assign conn_match = table_rdata[107] && (table_rdata[106:99] == response_conn);

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      tag_resp_hit[slice] = conn_match && (table_rdata[98:96] == 3'(slice));
      tag_resp_addr[64*slice +: 64] = table_rdata[63:0];
      tag_resp_len[32*slice +: 32] = table_rdata[95:64];
    end
  end

  // HOST READ
  always_ff @(posedge core_clk) begin
    if (host_reading) begin
      tag_cmd_rdata <= table_rdata[107:0];
    end
  end

  // FENCE
  logic fence_done;

  assign fence_done = tag_fence_req && (&tag_fence_ack);

  // A new fence is raised only once every acknowledge of the previous one has dropped.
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
      end else if ((tag_fence_pending || (host_grant && tag_cmd_write)) && !(|tag_fence_ack)) begin
        tag_fence_req <= 1'b1;
      end
    end
  end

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
