// Output stage: header digest verdict, tag lookups, addresses and bounds, control ring, pl buffer, fences and commits.
module pdu_placer
  import pdu_slice_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 hold,          // stalls the framer's state
  output logic                 hold_record,   // stalls the framer's record stages
  output logic                 hold_header,   // stalls the header CRC tree
  output logic                 hold_data,     // stalls the data CRC tree

  // CUT BESIDE ITS CRCS
  input  logic                 d_valid,
  input  logic                 d_place_valid,
  input  cut_t                 d_cut,
  input  logic [255:0]         d_place_data,
  input  logic [5:0]           d_place_count,
  input  logic [21:0]          d_data_after,
  input  logic [31:0]          d_header_crc,
  input  logic                 d_header_good,
  input  logic [31:0]          d_data_crc,
  input  logic                 d_data_good,

  // RUN MERGE
  output logic                 merge_start,
  output logic [15:0]          merge_length,
  output logic [31:0]          merge_crc_in,
  output logic [31:0]          merge_run_crc,
  input  logic                 merge_done,
  output logic                 merge_end,      // a record that reached a run has left, merged or killed
  input  logic [31:0]          merge_crc,

  // EARLY LOOKUP WHEN A LOADED FIRST PIECE REACHES THE ALIGNER
  input  logic                 early_valid,
  input  logic [7:0]           early_conn,
  input  logic [191:0]         early_row,
  input  logic [5:0]           early_held_past, // the held bytes cover each of the offsets below
  input  logic [1:0]           early_tag_in,    // the bytes reach the NVMe and the iSCSI tag
  input  logic [5:0][7:0]      early_piece,   // header offsets 0, 2, 8, 9, 18, 19 from the piece
  input  logic [159:0]         early_pool,    // first 20 held bytes
  input  logic                 early_take,    // a piece leaves R
  input  logic                 early_first,   // it is a segment's first piece
  input  logic                 early_token,   // its token from the head
  input  logic [31:0]          early_seq,     // its segment's first byte
  input  logic                 early_spare_ok,  // a pool slot is reserved for its segment

  // SPECULATIVE LOOKUP AT THE HEAD'S CONTEXT READ
  input  logic                 spec_valid,
  input  logic [7:0]           spec_conn,
  input  logic                 spec_token,
  input  logic                 spec_flush,    // the FIFO is emptied by a reset
  input  logic                 spec_nvme,     // the beat starts like a C2HData header
  input  logic                 spec_iscsi,    // the beat starts like a Data-In header
  input  logic [10:0]          spec_tag,      // at that opcode's tag offsets

  // LOOKUP FROM THE FRAMER
  input  logic                 prefetch_valid,
  input  logic [7:0]           prefetch_conn,
  input  logic [10:0]          prefetch_tag,

  // TAG UNIT
  output logic                 tag_req,
  output logic [10:0]          tag_req_tag,
  output logic [7:0]           tag_req_conn,
  input  logic                 tag_resp,
  input  logic                 tag_resp_hit,
  input  logic [63:0]          tag_resp_addr,
  input  logic [31:0]          tag_resp_len,
  input  logic                 tag_fence_req,
  input  logic [10:0]          tag_fence_tag,
  output logic                 tag_fence_ack,

  // CONTROL RING
  input  logic [63:0]          ring_base,
  input  logic [3:0]           ring_slots_log2,
  input  logic [12:0]          ring_cons,
  output logic [12:0]          ring_prod,
  output logic                 ring_dropped,  // a control header left without taking a slot
  input  logic [511:0]         header_bytes,
  output logic                 header_taken,

  // PLACEMENT CHANNEL
  output logic                 pl_valid,
  input  logic                 pl_ready,
  output logic [63:0]          pl_addr,
  output logic [255:0]         pl_data,
  output logic [31:0]          pl_be,
  output logic                 pl_empty,
  output logic                 pl_handshake,

  // COMMITS AND TEARDOWN
  output logic                 commit_valid,
  output logic                 commit_write,
  output logic                 commit_refused,
  output logic [7:0]           commit_conn,
  output logic [191:0]         commit_row,
  output logic                 commit_own,
  output logic [5:0]           commit_slot,
  output logic [5:0]           commit_held,
  output logic                 commit_free,
  output logic                 commit_spare,
  output logic [5:0]           commit_spare_slot,
  input  logic                 commit_ready,
  output logic                 kill_valid,
  output logic [7:0]           kill_conn,

  // REFUSALS
  output logic                 refuse_valid,
  input  logic                 refuse_ready,
  output logic [7:0]           refuse_conn,
  output logic [31:0]          refuse_seq,
  output logic [15:0]          refuse_len,

  // EVENTS
  output logic                 event_valid,
  output logic [127:0]         event_data,
  output logic                 event_wait,    // leaves only after every write issued so far
  output logic [15:0]          event_ticket,
  input  logic                 event_room,
  output logic [7:0]           count_bump,

  output logic                 busy
);

  logic         record_done;

  localparam int GROUPS = 8;   // lane groups of the write word

  // SKID RECORD
  // A record that the output stage cannot finish in its first cycle moves here, and the
  // pipeline holds while the skid is full. The hold is then a register, which keeps the
  // output stage's decisions off the enables of every earlier stage.
  logic              skid_valid;
  logic [GROUPS-1:0] skid_write;     // copies of skid_valid for the write word's selects
  logic              skid_control;   // copy of skid_valid for the record's decision fields
  cut_t         skid_cut;
  logic [255:0] skid_place_data;
  logic [5:0]   skid_place_count;
  logic [31:0]  skid_header_crc;
  logic         skid_header_good;
  logic [31:0]  skid_data_crc;
  logic         skid_data_good;
  logic         cur_valid;
  logic         cur_place_valid;
  cut_t         cut;
  logic [5:0]   cur_place_count;
  logic [31:0]  cur_header_crc;
  logic         cur_header_good;
  logic [31:0]  cur_data_crc;
  logic         cur_data_good;

  // The row offset and the end of the placed bytes are taken on the arriving record and
  // kept with it in the skid, so the sums run beside the skid select.
  logic [21:0] d_row_offset;
  logic [21:0] skid_row_offset;
  logic [21:0] cur_row_offset;
  logic [22:0] d_place_end;
  logic [22:0] skid_place_end;
  logic [22:0] cur_place_end;

  assign d_row_offset = d_cut.end_offset[21:0] - d_data_after;
  assign d_place_end = {1'b0, d_cut.offset} + 23'(d_place_count);
  assign cur_place_end = skid_control ? skid_place_end : d_place_end;
  assign cur_row_offset = skid_valid ? skid_row_offset : d_row_offset;
  assign cur_valid = skid_control || d_valid;
  assign cur_place_valid = skid_control || d_place_valid;

  // The record's decision fields take their own copy of the skid select, so the wide
  // fields' select tree stays off the output stage's control paths.
  always_comb begin
    cut = skid_valid ? skid_cut : d_cut;
    cut.header_check = skid_control ? skid_cut.header_check : d_cut.header_check;
    cut.data_check = skid_control ? skid_cut.data_check : d_cut.data_check;
    cut.header_end = skid_control ? skid_cut.header_end : d_cut.header_end;
    cut.pdu_end = skid_control ? skid_cut.pdu_end : d_cut.pdu_end;
    cut.kind = skid_control ? skid_cut.kind : d_cut.kind;
    cut.tag = skid_control ? skid_cut.tag : d_cut.tag;
    cut.ring_start = skid_control ? skid_cut.ring_start : d_cut.ring_start;
    cut.ring_load = skid_control ? skid_cut.ring_load : d_cut.ring_load;
    cut.reason = skid_control ? skid_cut.reason : d_cut.reason;
    cut.mode = skid_control ? skid_cut.mode : d_cut.mode;
    cut.conn = skid_control ? skid_cut.conn : d_cut.conn;
    cut.seg_last = skid_control ? skid_cut.seg_last : d_cut.seg_last;
    cut.load = skid_control ? skid_cut.load : d_cut.load;
    cut.merge = skid_control ? skid_cut.merge : d_cut.merge;
    cut.end_offset = skid_control ? skid_cut.end_offset : d_cut.end_offset;
    cut.ring_cut = skid_control ? skid_cut.ring_cut : d_cut.ring_cut;
  end

  assign cur_place_count = skid_control ? skid_place_count : d_place_count;
  assign cur_header_crc = skid_valid ? skid_header_crc : d_header_crc;
  assign cur_header_good = skid_control ? skid_header_good : d_header_good;
  assign cur_data_crc = skid_valid ? skid_data_crc : d_data_crc;
  assign cur_data_good = skid_control ? skid_data_good : d_data_good;

  // The full flag is kept in several equal registers, so that each stall net drives only
  // part of the pipeline.
  logic skid_next;

  assign skid_next = skid_valid ? !record_done : d_place_valid && !record_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_write <= '0;
      skid_control <= 1'b0;
      hold <= 1'b0;
      hold_record <= 1'b0;
      hold_header <= 1'b0;
      hold_data <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      skid_write <= {GROUPS{skid_next}};
      skid_control <= skid_next;
      hold <= skid_next;
      hold_record <= skid_next;
      hold_header <= skid_next;
      hold_data <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_cut <= d_cut;
      skid_row_offset <= d_row_offset;
      skid_place_end <= d_place_end;
      skid_place_data <= d_place_data;
      skid_place_count <= d_place_count;
      skid_header_crc <= d_header_crc;
      skid_header_good <= d_header_good;
      skid_data_crc <= d_data_crc;
      skid_data_good <= d_data_good;
    end
  end

  // FENCE REQUEST AT THE SLICE EDGE
  logic        fence_q;
  logic [10:0] fence_tag;   // valid with fence_q

  always_ff @(posedge clk) begin
    if (!rst_n)
      fence_q <= 1'b0;
    else
      fence_q <= tag_fence_req;
  end

  always_ff @(posedge clk) begin
    fence_tag <= tag_fence_tag;
  end

  // LOOKUP CACHE
  // Two answers are kept, the one in use by the output stage and the next PDU's.
  logic [1:0]       cache_valid;
  logic [1:0][7:0]  cache_conn;
  logic [1:0][10:0] cache_tag;
  logic [1:0]       cache_hit;
  logic [1:0][63:0] cache_addr;
  logic [1:0][31:0] cache_len;
  logic             cache_victim;
  logic             outstanding;
  logic [7:0]       outstanding_conn;
  logic [10:0]      outstanding_tag;
  logic             fence_rise;

  logic        fence_seen;
  // CURRENT RECORD
  logic  killed;
  logic  kill_now;
  logic  header_bad;
  logic  place_data;
  logic  check_data;
  logic  place_ctrl;
  logic  lookup_match_0;
  logic  lookup_match_1;
  logic  lookup_found;
  logic  lookup_hit;
  logic [63:0] lookup_addr;
  logic [31:0] lookup_len;

  // Only the entry named by cache_current feeds the address; a record that matches the
  // other entry switches it and waits one cycle, so the selection is a register.
  logic cache_current;
  logic lookup_other;

  assign lookup_match_0 = cache_valid[0] && cache_conn[0] == cut.conn && cache_tag[0] == cut.tag;
  assign lookup_match_1 = cache_valid[1] && cache_conn[1] == cut.conn && cache_tag[1] == cut.tag;
  assign lookup_found = cache_current ? lookup_match_1 : lookup_match_0;
  assign lookup_other = cache_current ? lookup_match_0 : lookup_match_1;
  assign lookup_hit = cache_hit[cache_current];
  assign lookup_addr = cache_addr[cache_current];
  assign lookup_len = cache_len[cache_current];

  // PDU STATE OF THE OUTPUT STAGE
  // The framer's working state carries one connection from segment to segment until a
  // segment reads its context again. A data PDU stopped here is written back as SKIP by its
  // own segment, so only that working state still frames it as data, and the stop is kept
  // for it alone.
  logic        record_began;    // the record has spent a cycle here
  logic        lineage_new;     // the record starts a new working state in the framer
  logic        stop_live;       // the working state holds a data PDU that is not placed
  logic [7:0]  stop_conn;
  logic        stop_match;
  logic        header_stop;
  logic [11:0] ctrl_slot;
  logic        kill_live;       // the working state holds a connection torn down here
  logic        kill_own;        // the failing header's own segment has not ended
  logic [7:0]  kill_conn_q;

  // Records of the torn-down connection that were framed before the framer saw the teardown
  // carry on in its working state, so they are dropped until a segment reads its context.
  assign lineage_new = cut.load && !record_began;
  assign killed = kill_live && cut.conn == kill_conn_q && !lineage_new;
  assign stop_match = stop_live && stop_conn == cut.conn && !lineage_new;
  assign header_stop = cut.header_end && cut.reason != 4'd0;

  logic refuse_done;
  logic refuse_sent;

  // STEPS
  // A record may need ring header writes, a data write and up to three events. One write
  // and one event go out a cycle, so most records take a single cycle in the body step.
  localparam logic [2:0] STEP_START       = 3'd0;
  localparam logic [2:0] STEP_HEADER_LOW  = 3'd1;
  localparam logic [2:0] STEP_HEADER_HIGH = 3'd2;
  localparam logic [2:0] STEP_BODY        = 3'd3;
  localparam logic [2:0] STEP_TAIL        = 3'd4;
  localparam logic [2:0] STEP_MERGE       = 3'd5;

  logic [2:0]   step;
  logic [2:0]   now;
  logic         active;
  logic         out_room;
  logic [1:0]   out_count;
  logic         push;
  logic [63:0]  push_addr;
  logic [255:0] push_data;
  logic [31:0]  push_be;
  logic         step_done;
  logic         header_written;   // the output stage has copied a control header out of the assembly
  logic [2:0]   next_step;
  logic         want_lookup;
  logic         ring_full;
  logic [12:0]  ring_slots;
  logic [11:0]  ring_index;
  logic         bounds_bad;
  logic         tag_bad;
  logic         ev_push;
  logic [127:0] ev_data;
  logic         ev_after_writes;
  logic [7:0]   bump;
  logic         need_head;
  logic         pdu_event;
  logic         seg_event;
  logic         placed_bad;
  logic         seg_here;
  logic         header_alone;     // the header goes out in one write and the record writes no data
  logic         body_now;
  logic         cut_event;        // an aborted segment's control PDU will not complete its slot

  assign active = cur_valid && !killed;
  assign header_bad = cut.header_check && !cur_header_good;
  // A segment that resumes a control PDU takes a cycle here to set up its slot address.
  assign need_head = active && (header_bad || cut.ring_start || cut.ring_load || (cut.header_end && cut.reason != 4'd0));
  assign now = step == STEP_START ? (need_head ? STEP_HEADER_LOW : STEP_BODY) : step;
  assign kill_now = active && header_bad && now == STEP_HEADER_LOW;
  assign place_data = cut.kind == KIND_DATA && cur_place_count != 6'd0 && (cut.mode == MODE_PROCESS || cut.mode == MODE_RUN) &&
                      !stop_match;
  assign place_ctrl = cut.kind == KIND_CTRL && cur_place_count != 6'd0 && cut.mode == MODE_PROCESS;
  // The header's end checks the tag and bounds for the whole PDU even when it places nothing.
  assign check_data = cut.kind == KIND_DATA && (cur_place_count != 6'd0 || (cut.header_end && cut.reason == 4'd0)) &&
                      (cut.mode == MODE_PROCESS || cut.mode == MODE_RUN) && !stop_match;
  assign ring_slots = 13'd1 << ring_slots_log2;
  assign ring_index = 12'(ring_prod) & 12'(ring_slots - 13'd1);
  assign out_room = out_count != 2'd2;
  assign tag_bad = !lookup_hit;
  assign bounds_bad = cut.header_end ? 32'(cut.end_offset) > lookup_len || cut.end_offset > 23'h40_0000 :
                                        32'(cur_place_end) > lookup_len;
  assign want_lookup = active && check_data && !lookup_found && !lookup_other && now == STEP_BODY;
  // A record killed by a teardown may still match an answer to the lookup sent before its
  // header's digest failed, so the verdict is taken only on live records.
  assign placed_bad = active && check_data && lookup_found && (tag_bad || bounds_bad);
  assign pdu_event = active && (placed_bad ||
                     (cut.pdu_end && cut.kind == KIND_DATA && cut.mode == MODE_PROCESS && !stop_match) ||
                     (cut.pdu_end && cut.kind == KIND_CTRL && cut.mode == MODE_PROCESS));
  assign seg_event = cur_valid && cut.seg_last && !killed && (cut.mode == MODE_OLD || cut.mode == MODE_REFUSE);
  // The slot is the last one that a header took, since the abort record follows its segment's
  // cuts. A header that failed its digest took none, and its teardown kills the abort record.
  assign cut_event = active && cut.ring_cut;
  // A control header that needs one write, in a record that places no data, takes its record's
  // body step in the same cycle, so a run of short control PDUs costs no extra cycle for it.
  assign header_alone = now == STEP_HEADER_LOW && active && cut.ring_start && !header_bad && cut.header_length <= 7'd32 &&
                        !place_ctrl;
  assign body_now = now == STEP_BODY || header_alone;

  // The slot index moves to ctrl_slot at the end of the header's step, so a record that ends
  // in that step takes it from the producer count.
  logic [11:0] record_slot;

  assign record_slot = cut.ring_start && (step == STEP_START || step == STEP_HEADER_LOW) ? ring_index : ctrl_slot;
  assign seg_here = (body_now && !pdu_event) || now == STEP_TAIL;

  // A segment whose in-order data reached the run waits here while the run's CRC is merged,
  // then writes back the merged state.
  logic merging;
  logic merge_sent;

  assign merging = cur_valid && cut.merge && cut.seg_last && !killed;
  assign merge_start = now == STEP_MERGE && !merge_sent;
  assign merge_length = cut.merge_length;
  assign merge_crc_in = cur_data_crc;
  assign merge_run_crc = cut.merge_crc;

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_sent <= 1'b0;
    else if (merge_start)
      merge_sent <= 1'b1;
    else if (merge_done)
      merge_sent <= 1'b0;
  end

  // ADDRESSES
  // Offsets are 22 bits, so the upper address bits only take a carry, chosen between two
  // prepared values.
  logic [63:0] data_addr;
  logic [22:0] data_low;
  logic [41:0] lookup_high_next;
  logic [1:0][41:0] cache_high_next;   // upper address bits plus one of each entry
  logic [63:0] ring_header_addr;   // slot at the producer index
  logic [63:0] ring_slot_addr;     // slot of the control PDU in progress
  logic [9:0]  ring_low;
  logic [55:0] ring_slot_high_next;
  logic [63:0] ring_data_addr;

  // Sums are formed for the skid's record and the arriving one, and chosen afterwards.
  logic [22:0] data_low_skid;
  logic [22:0] data_low_arriving;
  logic [9:0]  ring_low_skid;
  logic [9:0]  ring_low_arriving;

  assign data_low_skid = {1'b0, lookup_addr[21:0]} + {1'b0, skid_cut.offset};
  assign data_low_arriving = {1'b0, lookup_addr[21:0]} + {1'b0, d_cut.offset};
  assign data_low = skid_valid ? data_low_skid : data_low_arriving;
  assign data_addr = {data_low[22] ? lookup_high_next : lookup_addr[63:22], data_low[21:0]};
  assign ring_low_skid = {2'b0, ring_slot_addr[7:0]} + {1'b0, skid_cut.offset[8:0]};
  assign ring_low_arriving = {2'b0, ring_slot_addr[7:0]} + {1'b0, d_cut.offset[8:0]};
  assign ring_low = skid_valid ? ring_low_skid : ring_low_arriving;

  // A new slot's address is the header address, taken as the header goes out, so the data
  // after the header writes in the next cycle. A resumed PDU's slot comes from its row, and
  // its first control write waits out the cycle in which the address follows ctrl_slot.
  logic slot_from_header;
  logic slot_changed;
  logic slot_moved;

  assign slot_changed = now == STEP_HEADER_LOW && active && cut.ring_load;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_moved <= 1'b0;
    else
      slot_moved <= slot_changed;
  end
  assign ring_data_addr = {ring_low[9:8] != 2'd0 ? ring_slot_high_next : ring_slot_addr[63:8], ring_low[7:0]};

  // The carry value is formed from the held entries beside the low sum. A registered copy
  // would trail a fill by a cycle and give the first write after it the previous answer's
  // upper bits. Forming it ahead of the fill would put an adder behind tag_resp_addr, which
  // arrives late in the cycle.
  assign cache_high_next[0] = cache_addr[0][63:22] + 42'd1;
  assign cache_high_next[1] = cache_addr[1][63:22] + 42'd1;
  assign lookup_high_next = cache_high_next[cache_current];

  // The producer count has already moved on when the second header write goes out, so the
  // header address is held through that step. A stalled write would otherwise land in the
  // next slot, which with two slots is the one the host still holds.
  always_ff @(posedge clk) begin
    if (step != STEP_HEADER_HIGH)
      ring_header_addr <= ring_base + {44'd0, ring_index, 8'd0};
    ring_slot_addr <= slot_from_header ? ring_header_addr : ring_base + {44'd0, ctrl_slot, 8'd0};
    ring_slot_high_next <= ring_slot_addr[63:8] + 56'd1;
  end

  // WRITE WORD
  // The write word is prepared as if the record were good. A header that fails its digest
  // pushes nothing, so its verdict stays off the address, lane and data selects. The data
  // selects come from registers of their own: the step a record in the skid will be at,
  // and the ring flag of a record arriving from the digest stage. Each select register is
  // kept once for every four lanes, because one copy would drive 512 flops.
  logic [255:0]       write_data;
  logic [GROUPS-1:0]  write_low;        // the header's first 32 bytes go out this cycle
  logic [GROUPS-1:0]  write_high;       // its second 32 bytes go out this cycle
  logic [GROUPS-1:0]  skid_write_low;   // a record held in the skid writes its header's first half
  logic               skid_head_low;    // a record held in the skid is at its first header step
  logic               skid_slot_low;    // copy of skid_write_low for the slot address
  logic               head_low;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      write_low[group] = skid_write[group] ? skid_write_low[group] : d_cut.ring_start;
      if (write_high[group])
        write_data[32*group +: 32] = header_bytes[256 + 32*group +: 32];
      else if (write_low[group])
        write_data[32*group +: 32] = header_bytes[32*group +: 32];
      else if (skid_write[group])
        write_data[32*group +: 32] = skid_place_data[32*group +: 32];
      else
        write_data[32*group +: 32] = d_place_data[32*group +: 32];
    end
  end

  // The address and lanes follow the same registers, with the header step of an arriving
  // record decoded from its own fields.
  function automatic logic head_step(input cut_t record);
    return record.ring_start || record.ring_load || (record.header_end && record.reason != 4'd0);
  endfunction

  assign head_low = skid_control ? skid_head_low : head_step(d_cut);
  assign slot_from_header = skid_control ? skid_slot_low : d_valid && d_cut.ring_start;

  always_comb begin
    push_addr = cut.kind == KIND_CTRL ? ring_data_addr : data_addr;
    push_be = (32'd1 << cur_place_count) - 32'd1;
    if (write_high[0]) begin
      push_addr = {ring_header_addr[63:6], 6'd32};
      push_be = (32'd1 << (cut.header_length - 7'd32)) - 32'd1;
    end else if (head_low) begin
      push_addr = ring_header_addr;
      push_be = cut.header_length >= 7'd32 ? '1 : (32'd1 << cut.header_length) - 32'd1;
    end
  end

  always_comb begin
    push = 1'b0;
    push_data = write_data;
    step_done = 1'b1;
    ev_push = 1'b0;
    ev_data = '0;
    ev_after_writes = 1'b0;
    bump = '0;
    next_step = STEP_START;
    header_written = 1'b0;
    ev_data[14:7] = cut.conn;
    ev_data[20] = cut.protocol;
    case (now)
      STEP_HEADER_LOW: begin
        if (header_bad) begin
          ev_push = 1'b1;
          ev_data[3:0] = EV_HDR_DIGEST;
          ev_data[95:64] = cut.pdu_seq;
          bump[CNT_HDR_DIGEST] = 1'b1;
          step_done = event_room;
          next_step = STEP_TAIL;
        end else if (cut.ring_start) begin
          push = 1'b1;
          step_done = out_room && !ring_full;
          next_step = cut.header_length > 7'd32 ? STEP_HEADER_HIGH : STEP_BODY;
        end else if (cut.ring_load) begin
          next_step = STEP_BODY;
        end else begin
          ev_push = 1'b1;
          ev_data[3:0] = EV_NOT_PLACED;
          ev_data[19:16] = cut.reason;
          ev_data[31:21] = cut.tag;
          ev_data[63:32] = cut.data_length;
          ev_data[95:64] = cut.seg_seq;
          bump[CNT_NOT_PLACED] = 1'b1;
          step_done = event_room;
          next_step = STEP_BODY;
        end
      end
      STEP_HEADER_HIGH: begin
        push = 1'b1;
        step_done = out_room;
        next_step = STEP_BODY;
      end
      STEP_BODY: begin
      end
      STEP_MERGE: begin
        step_done = merge_done;
        next_step = STEP_START;
      end
      default: begin
        next_step = STEP_START;
      end
    endcase
    if (body_now) begin
      if (active && cut.reserved)
        bump[CNT_RESERVED] = 1'b1;
      if (active && place_ctrl) begin
        push = !slot_moved;
        step_done = out_room && !slot_moved;
      end else if (active && check_data) begin
        push = place_data && lookup_found && !fence_rise && !(tag_bad || bounds_bad);
        step_done = lookup_found && !fence_rise && (out_room || !place_data || tag_bad || bounds_bad);
      end
      if (placed_bad) begin
        ev_push = 1'b1;
        ev_data[3:0] = EV_NOT_PLACED;
        ev_data[19:16] = tag_bad ? WHY_TAG_MISS : WHY_BOUNDS;
        ev_data[31:21] = cut.tag;
        ev_data[63:32] = cut.data_length;
        ev_data[95:64] = cut.seg_seq;
        bump[CNT_NOT_PLACED] = 1'b1;
      end else if (pdu_event && cut.kind == KIND_DATA) begin
        ev_push = 1'b1;
        ev_data[3:0] = EV_DONE;
        ev_data[15] = cut.data_check && !cur_data_good;
        ev_data[31:21] = cut.tag;
        ev_data[95:64] = cut.end_seq;
        ev_data[127:96] = 32'(cut.end_offset);
        ev_after_writes = 1'b1;
        bump[CNT_DONE] = 1'b1;
        bump[CNT_DATA_DIGEST] = cut.data_check && !cur_data_good;
      end else if (pdu_event) begin
        ev_push = 1'b1;
        ev_data[3:0] = EV_CTRL;
        ev_data[15] = cut.data_check && !cur_data_good;
        ev_data[43:32] = record_slot;
        ev_data[59:48] = 12'(cut.ring_length);
        ev_data[95:64] = cut.pdu_seq;
        ev_after_writes = 1'b1;
        bump[CNT_CTRL] = 1'b1;
        bump[CNT_DATA_DIGEST] = cut.data_check && !cur_data_good;
      end else if (cut_event) begin
        ev_push = 1'b1;
        ev_data[3:0] = EV_CTRL;
        ev_data[43:32] = ctrl_slot;
        ev_data[EV_CUT] = 1'b1;
        ev_after_writes = 1'b1;
      end
      step_done = step_done && (!(pdu_event || cut_event) || event_room);
      next_step = pdu_event && seg_event ? STEP_TAIL : merging ? STEP_MERGE : STEP_START;
    end
    if (seg_here && seg_event) begin
      ev_push = 1'b1;
      ev_data[3:0] = EV_NOT_PLACED;
      ev_data[19:16] = cut.seg_reason;
      ev_data[31:21] = '0;
      ev_data[63:32] = 32'(cut.seg_length);
      ev_data[95:64] = cut.seg_seq;
      ev_data[127:96] = '0;
      ev_after_writes = 1'b0;
      bump[CNT_NOT_PLACED] = 1'b1;
      step_done = step_done && event_room && (cut.mode != MODE_REFUSE || refuse_done);
    end
    if (seg_here && cur_valid && cut.seg_last && (cut.mode == MODE_CLOSED || (killed && !kill_own)))
      bump[CNT_CLOSED_DROP] = 1'b1;
    if (cur_valid && cut.seg_last && next_step == STEP_START)
      step_done = step_done && commit_ready;
    header_written = step_done && ((now == STEP_HEADER_LOW && active && cut.ring_start && !header_bad && cut.header_length <= 7'd32) ||
                                   now == STEP_HEADER_HIGH);
  end

  assign record_done = cur_valid && step_done && next_step == STEP_START;

  // A control header that fails its digest, or whose record a teardown kills, is never
  // written, but the framer still holds it for the ring. Its record releases the assembly
  // when it retires, or the framer would wait for it forever.
  logic header_dropped;

  assign header_dropped = record_done && cut.ring_start && (!active || header_bad);
  assign header_taken = header_written || header_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_dropped <= 1'b0;
    else
      ring_dropped <= header_dropped;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_end <= 1'b0;
    else
      merge_end <= record_done && cut.merge;
  end

  logic [2:0] step_next;

  assign step_next = cur_valid && step_done ? next_step : step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_START;
      write_high <= '0;
      skid_write_low <= '0;
      skid_head_low <= 1'b0;
      skid_slot_low <= 1'b0;
    end else begin
      step <= step_next;
      write_high <= {GROUPS{step_next == STEP_HEADER_HIGH}};
      skid_write_low <= {GROUPS{step_next == STEP_START ? cut.ring_start : step_next == STEP_HEADER_LOW}};
      skid_head_low <= step_next == STEP_START ? head_step(cut) : step_next == STEP_HEADER_LOW;
      skid_slot_low <= step_next == STEP_START ? cut.ring_start : step_next == STEP_HEADER_LOW;
    end
  end

  // REFUSAL HANDSHAKE
  assign refuse_done = refuse_sent && !refuse_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_valid <= 1'b0;
      refuse_sent <= 1'b0;
    end else begin
      if (refuse_valid && refuse_ready)
        refuse_valid <= 1'b0;
      if (seg_here && seg_event && cut.mode == MODE_REFUSE && !refuse_sent) begin
        refuse_valid <= 1'b1;
        refuse_sent <= 1'b1;
      end
      if (record_done)
        refuse_sent <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!refuse_valid) begin
      refuse_conn <= cut.conn;
      refuse_seq <= cut.seg_seq;
      refuse_len <= cut.seg_length;
    end
  end

  // COMMIT
  // The commit leaves through registers, so the write buffer and pool table update a cycle
  // after the record; the write buffer keeps room for it.
  logic [191:0] row_out;

  always_comb begin
    row_out = cut.row;
    case (cut.row_crc)
      2'd0: row_out[CTX_CRC +: 32] = cur_header_crc;
      2'd1: row_out[CTX_CRC +: 32] = cur_data_crc;
      default: row_out[CTX_CRC +: 32] = cut.row[CTX_CRC +: 32];
    endcase
    if (cut.run_crc)
      row_out[RUN_CRC +: 32] = cur_data_crc;
    // Offset of the next data byte: the PDU's end offset less the data still to come.
    if (cut.row[CTX_SECTION +: 3] == SEC_DATA || cut.row[CTX_SECTION +: 3] == SEC_CTRL)
      row_out[CTX_OFFSET +: 22] = cur_row_offset;
    if (cut.kind == KIND_CTRL && cut.row[CTX_SECTION +: 3] != SEC_HEADER)
      row_out[CTX_OFFSET + 9 +: 12] = record_slot;
    // The framer has already moved the row past a merged run; only its CRC comes from here.
    if (cut.merge && !cut.pdu_end && cut.row[CTX_SECTION +: 3] != SEC_SKIP)
      row_out[CTX_CRC +: 32] = merge_crc;
    // A data PDU stopped here or earlier is left as SKIP with its bytes left. It is under
    // 4 MiB, so the offset field, which holds the upper bits of that count, is zero.
    if (cut.kind == KIND_DATA && (stop_match || placed_bad) && !cut.pdu_end && cut.row[CTX_SECTION +: 3] != SEC_HEADER) begin
      row_out[CTX_CRC +: 32] = '0;
      row_out[CTX_SECTION +: 3] = SEC_SKIP;
      row_out[CTX_OFFSET +: 22] = '0;
      row_out[CTX_TAG +: 11] = '0;
      row_out[CTX_PAD +: 2] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_valid <= 1'b0;
    else
      commit_valid <= cur_place_valid && step_done && next_step == STEP_START && cut.seg_last;
  end

  always_ff @(posedge clk) begin
    commit_write <= cut.write_back && !killed && !header_bad;
    // A segment refused after its first cut has fed bytes to the CRC trees, so the next segment
    // of its connection reads its context instead of continuing the framer's state.
    commit_refused <= cut.mode == MODE_REFUSE && cut.seg_reason != WHY_RING && !cut.late_refuse;
    commit_conn <= cut.conn;
    commit_row <= row_out;
    commit_own <= cut.write_back && !killed && !header_bad && cut.pool_own;
    commit_slot <= cut.pool_slot;
    commit_held <= cut.pool_held;
    commit_free <= cut.write_back && !killed && !header_bad && cut.pool_free;
    commit_spare <= cut.spare_ok;
    commit_spare_slot <= cut.spare;
  end

  // TEARDOWN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill_valid <= 1'b0;
      kill_live <= 1'b0;
      kill_own <= 1'b0;
    end else begin
      kill_valid <= kill_now && event_room;
      if (cur_valid && lineage_new)
        kill_live <= 1'b0;
      if (record_done && cut.seg_last)
        kill_own <= 1'b0;
      if (kill_now && event_room) begin
        kill_live <= 1'b1;
        kill_own <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (kill_now) begin
      kill_conn <= cut.conn;
      kill_conn_q <= cut.conn;
    end
  end

  // The full flag is a register, so it trails the producer count by a cycle. No header
  // write can see the stale value, because a ring header takes at least two steps of its
  // record before the next record's header.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_full <= 1'b0;
    else
      ring_full <= 13'(ring_prod - ring_cons) >= ring_slots;
  end

  // PDU STATE UPDATE
  logic stop_now;

  // A stop found at the header end holds through the record's own body step.
  assign stop_now = active && cut.kind == KIND_DATA && step_done &&
                    ((now == STEP_HEADER_LOW && header_stop && !header_bad) || (now == STEP_BODY && placed_bad && !cut.pdu_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_began <= 1'b0;
      stop_live <= 1'b0;
      ring_prod <= '0;
    end else begin
      record_began <= cur_valid && !record_done;
      if (cur_valid && lineage_new)
        stop_live <= 1'b0;
      if (record_done && stop_match && cut.pdu_end)
        stop_live <= 1'b0;
      if (stop_now)
        stop_live <= 1'b1;
      if (now == STEP_HEADER_LOW && step_done && cut.ring_start && active && !header_bad) begin
        ctrl_slot <= ring_index;
        ring_prod <= ring_prod + 13'd1;
      end
      if (now == STEP_HEADER_LOW && active && cut.ring_load) begin
        ctrl_slot <= cut.ring_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stop_now)
      stop_conn <= cut.conn;
  end

  // LOOKUP REQUESTS
  // Demand from the output stage comes first, then the aligner's early lookup, then the framer's.
  logic        early_want;
  logic [10:0] early_tag;
  logic [7:0]  early_byte [6];
  localparam int EARLY_OFFSETS [6] = '{0, 2, 8, 9, 18, 19};

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      if (early_held_past[index])
        early_byte[index] = early_pool[8*EARLY_OFFSETS[index] +: 8];
      else
        early_byte[index] = early_piece[index];
    end
    early_want = 1'b0;
    early_tag = early_row[CTX_TAG +: 11];
    if (early_row[CTX_OPEN]) begin
      if (early_row[CTX_SECTION +: 3] == SEC_HEADER) begin
        if (!early_row[CTX_PROTOCOL]) begin
          early_want = early_byte[0] == 8'h07 && early_byte[1] == 8'd24 && early_tag_in[0];
          early_tag = {early_byte[3][2:0], early_byte[2]};
        end else begin
          early_want = early_byte[0][5:0] == 6'h25 && early_tag_in[1];
          early_tag = {early_byte[4][2:0], early_byte[5]};
        end
      end else if (early_row[CTX_SECTION +: 3] == SEC_DATA || early_row[CTX_SECTION +: 3] == SEC_GAP_DATA) begin
        early_want = 1'b1;
      end
    end
    early_want = early_want && early_valid;
  end

  // A record that finds no answer asks through a register, a cycle later, which keeps the
  // record's decode off the request's path.
  logic        demand;
  logic [7:0]  demand_conn;
  logic [10:0] demand_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      demand <= 1'b0;
    else
      demand <= want_lookup;
  end

  always_ff @(posedge clk) begin
    demand_conn <= cut.conn;
    demand_tag <= cut.tag;
  end

  // The cache is searched only for the registered candidates. An early lookup goes out
  // without a search, since it is on the SRAM's path, so its late tag meets only the final
  // select and never a compare.
  function automatic logic cached(input logic [7:0] conn, input logic [10:0] tag);
    return (cache_valid[0] && cache_conn[0] == conn && cache_tag[0] == tag) ||
           (cache_valid[1] && cache_conn[1] == conn && cache_tag[1] == tag);
  endfunction

  // SPECULATIVE LOOKUP
  // A segment's first beat whose byte 0 is a C2HData or Data-In opcode asks for its tag in
  // the cycle of its context read, two cycles ahead of the early lookup, with the tag taken
  // at that opcode's offsets. The protocol is not known yet, so the answer is filled only
  // once the lookup is confirmed while in flight, and an answer that arrives unconfirmed is
  // dropped and leaves the cache as it was. Like the early lookup it goes out without a
  // search of the cache, because the FIFO's outputs arrive late.
  logic spec_want;

  assign spec_want = spec_valid && (spec_nvme || spec_iscsi);

  logic        port_free;
  logic        send_demand;
  logic        send_prefetch;
  logic        send_spec;
  logic        send;
  logic [7:0]  request_conn;
  logic [10:0] request_tag;

  assign port_free = !outstanding && !tag_req;
  assign send_demand = demand && !cached(demand_conn, demand_tag);
  assign send_prefetch = prefetch_valid && !cached(prefetch_conn, prefetch_tag);
  assign send_spec = !demand && !early_want && !send_prefetch && spec_want;
  assign send = port_free && (demand ? send_demand : early_want || send_prefetch || spec_want);

  always_comb begin
    if (demand) begin
      request_conn = demand_conn;
      request_tag = demand_tag;
    end else if (early_want) begin
      request_conn = early_conn;
      request_tag = early_tag;
    end else if (send_prefetch) begin
      request_conn = prefetch_conn;
      request_tag = prefetch_tag;
    end else begin
      request_conn = spec_conn;
      request_tag = spec_tag;
    end
  end

  logic outstanding_spec;   // the lookup in flight is speculative
  logic spec_confirmed;
  logic spec_decided;       // the asking piece has passed R, or the FIFO was emptied
  logic spec_live;
  logic spec_turn;
  logic spec_confirm;

  // The lookup state follows tag_req, and the speculative flags load whenever the port is
  // free, so the late send decision drives tag_req and the request fields alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_req <= 1'b0;
      outstanding <= 1'b0;
      outstanding_spec <= 1'b0;
      spec_confirmed <= 1'b0;
      spec_decided <= 1'b0;
    end else begin
      tag_req <= send;
      if (tag_req)
        outstanding <= 1'b1;
      else if (tag_resp)
        outstanding <= 1'b0;
      if (port_free)
        outstanding_spec <= send_spec;
      if (port_free)
        spec_confirmed <= 1'b0;
      else if (spec_confirm)
        spec_confirmed <= 1'b1;
      if (port_free)
        spec_decided <= 1'b0;
      else if (spec_live && (spec_turn || spec_flush))
        spec_decided <= 1'b1;
    end
  end

  // The request's fields are written in every cycle, since the tag unit reads them only
  // with tag_req; this keeps the early lookup's SRAM path off an enable. The fields are
  // kept for the answer once they have gone out.
  logic request_iscsi;
  logic request_token;
  logic outstanding_iscsi;
  logic outstanding_token;

  always_ff @(posedge clk) begin
    tag_req_tag <= request_tag;
    tag_req_conn <= request_conn;
    request_iscsi <= spec_iscsi;
    request_token <= spec_token;
  end

  always_ff @(posedge clk) begin
    if (tag_req) begin
      outstanding_conn <= tag_req_conn;
      outstanding_tag <= tag_req_tag;
      outstanding_iscsi <= request_iscsi;
      outstanding_token <= request_token;
    end
  end

  // CONFIRMATION
  // The asking piece is the first piece of a segment to leave R with the lookup's token, and
  // it confirms there if its early lookup sees an open connection of the guessed protocol at
  // a header start with no held bytes, and its segment is the in-order one with a pool slot
  // reserved. A segment out of order or without a reserved slot then never confirms, so
  // its answer cannot evict a held one. Its bytes were checked at the head. The piece just
  // ahead of it has the other token, and one two ahead has left R before the request. A
  // lookup of the framer or the output stage for the same connection and tag confirms at any
  // time, which covers a segment that continues the one ahead and so has no early lookup.
  logic spec_token_live;
  logic spec_iscsi_live;
  logic confirm_early;
  logic confirm_prefetch;
  logic confirm_demand;
  logic confirm_key;

  assign spec_live = (tag_req || outstanding) && outstanding_spec;
  assign spec_token_live = tag_req ? request_token : outstanding_token;
  assign spec_iscsi_live = tag_req ? request_iscsi : outstanding_iscsi;
  assign spec_turn = early_take && early_first && !spec_decided && early_token == spec_token_live;
  assign confirm_early = spec_turn && early_valid && !early_held_past[0] && early_row[CTX_OPEN] &&
                         early_row[CTX_SECTION +: 3] == SEC_HEADER && early_row[CTX_PROTOCOL] == spec_iscsi_live &&
                         early_seq == early_row[CTX_EXPECTED +: 32] && early_spare_ok;
  assign confirm_prefetch = prefetch_valid && prefetch_conn == outstanding_conn && prefetch_tag == outstanding_tag;
  assign confirm_demand = demand && demand_conn == outstanding_conn && demand_tag == outstanding_tag;
  assign confirm_key = !tag_req && (confirm_prefetch || confirm_demand);
  assign spec_confirm = spec_live && !spec_flush && (confirm_early || confirm_key);

  // CACHE FILL
  // The answer is registered at the slice edge straight into the entry the output stage is
  // not using, or into the current one once a fence has dropped it, so a record waiting for
  // it places in the next cycle.
  logic [1:0] fence_drop;    // held answers of the written tag
  logic [1:0] cache_kept;
  logic       answer_drop;
  logic       answer_ok;
  logic       fill;
  logic       fill_entry;

  assign cache_victim = !cache_current;
  assign fence_rise = fence_q && !fence_seen;

  always_comb begin
    for (int entry = 0; entry < 2; entry++)
      fence_drop[entry] = fence_rise && cache_valid[entry] && cache_tag[entry] == fence_tag;
  end

  assign cache_kept = cache_valid & ~fence_drop;

  // Every answer read before the table write reaches the slice two or more cycles ahead of
  // fence_rise. An answer of the written tag that arrives with the rise is dropped as well,
  // so the rule does not rest on that margin.
  assign answer_drop = fence_rise && outstanding_tag == fence_tag;
  // A lookup of the same connection and tag in the answer's own cycle confirms it in time.
  assign answer_ok = !answer_drop && (!outstanding_spec || spec_confirmed || (confirm_key && !spec_flush));
  assign fill = tag_resp && answer_ok;
  assign fill_entry = cache_kept[cache_current] ? cache_victim : cache_current;

  // Once the PDU of the current entry has ended, the selection moves to the newer answer
  // ahead of the next PDU's first record, which then places without a switch cycle.
  // A fresh answer is made current at its fill unless the record at the output stage
  // places through the current entry and its PDU goes on. The header that asked for the
  // answer can reach the output stage at the fill edge itself, so waiting for it to match
  // would still cost a switch cycle.
  logic cache_retired;   // the PDU that used the current entry has ended
  logic cache_fresh;     // the other entry was filled after the current one
  logic retire_now;
  logic entry_in_use;
  logic switch_answer;
  logic switch_retire;
  logic switch_demand;
  logic switch_fence;

  assign retire_now = record_done && active && check_data && lookup_found && cut.pdu_end;
  assign entry_in_use = cur_valid && check_data && lookup_found && !cut.pdu_end;
  assign switch_answer = fill && cache_kept[cache_current] && !entry_in_use;
  assign switch_retire = !tag_resp && (retire_now || cache_retired) && cache_kept[cache_victim] && cache_fresh;
  assign switch_demand = active && check_data && !lookup_found && lookup_other && now == STEP_BODY;
  assign switch_fence = fence_drop[cache_current] && cache_kept[cache_victim] && !fill;

  // The selection is prepared for both outcomes of an answer's arrival, so the late tag_resp
  // picks one of them at the end.
  logic switch_with_answer;
  logic switch_without_answer;

  assign switch_with_answer = (answer_ok && cache_kept[cache_current] && !entry_in_use) || switch_demand ||
                              (fence_drop[cache_current] && cache_kept[cache_victim] && !answer_ok);
  assign switch_without_answer = ((retire_now || cache_retired) && cache_kept[cache_victim] && cache_fresh) || switch_demand ||
                                 (fence_drop[cache_current] && cache_kept[cache_victim]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= '0;
      cache_current <= 1'b0;
      cache_retired <= 1'b0;
      cache_fresh <= 1'b0;
    end else begin
      cache_valid <= cache_kept;
      if (fill)
        cache_valid[fill_entry] <= 1'b1;

      if (tag_resp ? switch_with_answer : switch_without_answer)
        cache_current <= cache_victim;

      if (!cache_kept[cache_current] || switch_answer || switch_retire || switch_demand)
        cache_retired <= 1'b0;
      else if (retire_now)
        cache_retired <= 1'b1;

      // An answer that refills a dropped current entry leaves the other entry the older one,
      // unless a demand switch makes that other entry current in the same cycle.
      if (switch_answer || switch_retire || switch_fence)
        cache_fresh <= 1'b0;
      else if (fill)
        cache_fresh <= cache_kept[cache_current] ^ switch_demand;
      else if (switch_demand)
        cache_fresh <= !cache_fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      cache_conn[fill_entry] <= outstanding_conn;
      cache_tag[fill_entry] <= outstanding_tag;
      cache_hit[fill_entry] <= tag_resp_hit;
      cache_addr[fill_entry] <= tag_resp_addr;
      cache_len[fill_entry] <= tag_resp_len;
    end
  end

  logic [15:0] fence_gap;
  logic [15:0] pl_issued;      // writes handed to the buffer, including this cycle's

  // FENCE
  logic [15:0] fence_target;
  logic [15:0] done_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_seen <= 1'b0;
      tag_fence_ack <= 1'b0;
    end else begin
      if (fence_rise)
        fence_seen <= 1'b1;
      else if (!fence_q)
        fence_seen <= 1'b0;
      tag_fence_ack <= fence_q && fence_seen && fence_gap < 16'h8000;
    end
  end

  always_ff @(posedge clk) begin
    if (fence_rise)
      fence_target <= pl_issued;
  end

  // Writes issued after the fence may already be passing, so the count is compared as a difference.
  assign fence_gap = done_count - fence_target;

  // OUTPUT BUFFER
  logic          entry_valid;
  logic [63:0]   entry_addr;
  logic [255:0]  entry_data;
  logic [31:0]   entry_be;
  logic          pop;
  logic          write_pushed;
  logic [15:0]   issued_count;    // writes pushed up to the cycle before last
  logic          pushed_last;     // a write pushed in the cycle before

  assign write_pushed = cur_place_valid && push && step_done;
  assign pop = pl_valid && pl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pl_valid <= 1'b0;
      entry_valid <= 1'b0;
      out_count <= '0;
      issued_count <= '0;
      pushed_last <= 1'b0;
      done_count <= '0;
    end else begin
      out_count <= out_count + 2'(write_pushed) - 2'(pop);
      // The count takes each push a cycle late, so that the output stage's decision stays
      // off the counter's enable.
      pushed_last <= write_pushed;
      if (pushed_last)
        issued_count <= issued_count + 16'd1;
      if (pop)
        done_count <= done_count + 16'd1;
      if (!pl_valid || pop) begin
        pl_valid <= entry_valid || write_pushed;
        if (entry_valid)
          entry_valid <= write_pushed;
      end else if (write_pushed) begin
        entry_valid <= 1'b1;
      end
    end
  end

  // A full entry means a full buffer, which takes no push, so the entry loads only while it
  // is empty and pl_ready stays off its enable.
  always_ff @(posedge clk) begin
    if (!pl_valid || pl_ready) begin
      if (entry_valid) begin
        pl_addr <= entry_addr;
        pl_data <= entry_data;
        pl_be <= entry_be;
      end else begin
        pl_addr <= push_addr;
        pl_data <= push_data;
        pl_be <= push_be;
      end
    end
    if (!entry_valid) begin
      entry_addr <= push_addr;
      entry_data <= push_data;
      entry_be <= push_be;
    end
  end

  assign pl_issued = issued_count + 16'(pushed_last) + 16'(write_pushed);
  assign pl_empty = out_count == 2'd0;
  assign pl_handshake = pop;

  // EVENT REQUEST
  // Events and counter steps leave through registers with the count of writes to wait for.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      count_bump <= '0;
    end else begin
      event_valid <= cur_valid && ev_push && step_done;
      count_bump <= cur_valid && step_done ? bump : '0;
    end
  end

  always_ff @(posedge clk) begin
    event_data <= ev_data;
    event_wait <= ev_after_writes;
    event_ticket <= pl_issued;
  end

  assign busy = cur_valid || !pl_empty || outstanding || tag_req || refuse_valid ||
                (fence_q && !tag_fence_ack);

endmodule
