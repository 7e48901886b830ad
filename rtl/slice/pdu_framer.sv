// Framer: cuts pieces at PDU boundaries, tracks sections and segment rules, and marks the lanes of each section.
module pdu_framer
  import pdu_slice_pkg::*;
#(
  parameter int DATA_BYTES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hold,          // later stages are full
  input  logic                    hold_record,   // the same, for the record stages

  // PIECE IN THE ALIGNER
  input  logic                    a_valid,
  input  logic [8*DATA_BYTES-1:0] a_data,
  input  logic [1:0][8*DATA_BYTES-1:0] a_entries,
  input  logic                    a_side,
  input  logic                    a_first,
  input  logic                    a_last,
  input  logic [5:0]              a_bytes,
  input  logic [7:0]              a_conn,
  input  logic [31:0]             a_seq,
  input  logic                    a_load,
  input  logic                    a_spare_ok,
  input  logic [5:0]              a_spare,
  input  logic                    a_owned,
  input  logic [5:0]              a_owned_slot,
  output logic                    a_done,
  output logic [5:0]              rotate,
  input  logic [63:0][7:0]        view,

  // CONTEXT LANDING
  // A loading piece enters an empty aligner while the framer is idle. The framer spends
  // the next cycle copying the landed row and held header bytes into its working state.
  input  logic                    land,
  output logic                    land_copy,
  output logic                    land_ok,
  input  logic [191:0]            land_row,
  input  logic [511:0]            land_pool,
  input  logic [5:0]              land_held,

  // TEARDOWN, ABORT AND RING HEADER
  input  logic                    kill_valid,
  input  logic [7:0]              kill_conn,
  input  logic                    abort_request,  // FIFO reset with every popped piece framed
  output logic                    abort_retire,
  output logic                    abort_spare,
  output logic [5:0]              abort_spare_slot,
  output logic                    abort_event,
  output logic [7:0]              abort_conn,
  output logic [31:0]             abort_seq,
  output logic [15:0]             abort_length,
  output logic                    abort_protocol,
  input  logic                    merge_end,      // a merging record has left the output stage
  input  logic [31:0]             merge_crc,
  input  logic                    header_taken,   // output stage has written the ring header out of the assembly
  output logic [511:0]            header_bytes,
  input  logic [12:0]             ring_cons,
  input  logic [3:0]              ring_slots_log2,
  input  logic                    ring_dropped,   // a control header left the output stage without a slot
  input  logic                    cmd_rewrite,    // a host open or close has written a context
  input  logic [7:0]              cmd_conn,

  // POOL WRITE
  output logic                    pool_write,
  output logic [5:0]              pool_write_slot,
  output logic [511:0]            pool_write_data,

  // TAG PREFETCH
  output logic                    prefetch_valid,
  output logic [7:0]              prefetch_conn,
  output logic [10:0]             prefetch_tag,

  // CUT RECORD TO THE DIGEST STAGES
  output logic                    m_valid,
  output logic [8*DATA_BYTES-1:0] m_data,
  output logic [DATA_BYTES-1:0]   m_header_mask,
  output logic [DATA_BYTES-1:0]   m_data_mask,
  output logic [5:0]              m_place_first,  // lane of the first placed byte
  output logic [5:0]              m_place_count,
  output logic [21:0]             m_data_after,   // data still to come after the cut and a merged run
  output logic [1:0]              m_header_select, // 0 chain, 1 initial, 2 value
  output logic [1:0]              m_data_select,
  output logic [31:0]             m_header_crc,
  output logic [31:0]             m_data_crc,
  output cut_t                    m_cut,

  output logic                    busy
);

  localparam int W = DATA_BYTES;

  // WORKING STATE
  // Distances count from the start of the next cut to the end of the header with its
  // digest (h), the start of the data (d0), the end of the data (d1) and the PDU end (e).
  logic [5:0]   f_off;
  logic         f_started;       // the piece in the aligner has had its first cycle
  logic         f_lv;            // distances known
  logic         f_pending;       // data and PDU ends of an iSCSI header follow one cycle late
  logic         f_settle;        // the next cycle adds up a decoded iSCSI header's ends or sets a C2HTermReq's
  logic [6:0]   f_hpos;          // header bytes before the next cut
  logic [5:0]   f_rotate;
  logic [5:0]   f_rotate_fields; // copy of f_rotate for the field selector, apart from the rotator's fan-out
  logic [11:0]  f_to_h;
  logic [11:0]  f_to_d0;
  logic [31:0]  f_to_d1;
  logic [31:0]  f_to_e;
  logic [23:0]  f_dsl;
  logic         f_has_data;      // PDU carries data, so a data digest follows when enabled
  logic         f_term;          // C2HTermReq in progress, framed without digests
  logic [10:0]  f_pdu_count;     // bytes of the PDU before the cut, up to 2047 (exact for headers and control PDUs)
  logic [11:0]  f_h2;
  logic [2:0]   f_tail;
  logic [1:0]   f_pad;
  logic [1:0]   f_kind;
  logic         f_reserved;      // unknown type or shape, dropped once its header is checked
  logic         f_held;          // header is held in the pool between segments and its digest checked
  logic         f_too_big;       // PDU of 4 MiB or more, or a control PDU over 256 bytes
  logic [6:0]   f_hlen;
  logic [10:0]  f_tag;
  logic         f_open;
  logic         f_protocol;
  logic         f_hd;
  logic         f_dd;
  logic [31:0]  f_expected;
  logic [511:0] f_ha;
  logic         f_slot_valid;
  logic [5:0]   f_slot;
  logic         f_ring_busy;     // a finished control header waits in the assembly for a ring entry
  logic         ring_copy;
  logic         ring_hold;
  logic [31:0]  f_row_crc;       // loaded row fields that the first cut still needs
  logic [21:0]  f_row_offset;
  logic [2:0]   f_row_section;
  logic [15:0]  f_run_start;     // run start counted from the next cut
  logic [15:0]  f_run_length;
  logic [31:0]  f_run_crc;
  logic [15:0]  f_run_diff;      // sequence of the segment that opens a run less the expected one
  logic [16:0]  f_run_end;       // run start plus length
  logic         f_stale;         // in-order data ran into the run, so the live state was not written back
  logic         f_merge_apply;   // the live state still has to jump over a merged run
  logic [2:0]   f_merges;        // merges sent on and not yet done by the output stage
  logic         f_merge_seed;    // the next continuation starts its data CRC from the merged CRC
  logic [31:0]  f_merge_crc;

  // SEGMENT STATE
  logic         f_in_segment;
  logic [2:0]   f_mode;
  logic [7:0]   f_seg_conn;
  logic [31:0]  f_seg_seq;
  logic [15:0]  f_seg_length;
  logic [3:0]   f_seg_reason;
  logic         f_spare_ok;
  logic [5:0]   f_spare;
  logic [2:0]   f_first_mode;    // mode prepared for the next first cut
  logic [3:0]   f_first_reason;
  logic         f_first_pdu;     // no PDU has ended yet in the segment
  logic         f_ring_partial;  // the segment's tail is refused for a full ring, and its head is written back
  logic [31:0]  f_refuse_seq;
  logic [15:0]  f_refuse_length;
  logic [12:0]  f_ring_next;     // the producer count once every control header framed so far has its slot
  logic         f_ring_room;     // the ring has a slot for a header ending now
  logic         f_ring_waiting;  // some control PDU with a slot waits for a later segment
  logic         f_waiting_start; // the segment began inside a control PDU with a slot
  logic [8:0]   f_start_left;    // and that PDU's bytes from the segment's first byte
  logic         f_claimed;       // the control PDU in progress took its slot in this segment

  // CUT POSITION
  logic       first_cut;
  logic       load;
  logic [5:0] start;
  logic [5:0] avail;

  assign first_cut = a_valid && a_first && f_off == 6'd0 && !f_started;
  assign load = first_cut && a_load;
  assign start = f_off;
  assign avail = a_bytes - f_off;

  // SEGMENT MODE
  // The first cut's mode is prepared in a register: at the landing for a loading piece, and
  // at the end of the segment before for a continuation, which is in order when that
  // segment was processed. Otherwise the first cut spends a cycle comparing sequences.
  logic [31:0] diff;
  logic        run_extends;
  logic        run_overlaps;
  logic [2:0]  mode;
  logic [3:0]  seg_reason;
  logic        processing;
  logic        running;
  logic        measure;

  assign diff = a_seq - f_expected;
  // A segment ahead of the expected byte joins the run when it lies inside the data of the
  // data PDU in progress, and starts at the run's end if a run is open.
  // An open run may end up to 128 KiB ahead, so that a segment that would take it past 64 KiB
  // is refused for the run's size rather than its order.
  assign run_extends = f_lv && f_kind == KIND_DATA && !f_too_big && f_to_h == 12'd0 && f_to_d0 == 12'd0 &&
                       diff[31:17] == 15'd0 && (f_to_d1[31:17] != 15'd0 || diff[16:0] < f_to_d1[16:0]) &&
                       (f_run_length == 16'd0 ? !diff[16] : diff[16:0] == f_run_end);
  assign measure = first_cut && f_first_mode == MODE_MEASURE;
  // A segment that starts inside the run repeats bytes already taken.
  assign run_overlaps = f_run_length != 16'd0 && diff[31:17] == 15'd0 && diff[16:0] >= 17'(f_run_start) && diff[16:0] < f_run_end;

  always_comb begin
    mode = f_mode;
    seg_reason = f_seg_reason;
    if (first_cut) begin
      mode = f_first_mode;
      seg_reason = f_first_reason;
      if (f_first_mode == MODE_PROCESS && !(a_owned || a_spare_ok) && in_header && f_held && f_hpos != 7'd0) begin
        mode = MODE_REFUSE;
        seg_reason = WHY_POOL;
      end
    end
  end

  assign processing = mode == MODE_PROCESS;
  assign running = mode == MODE_RUN;

  // CUT KINDS
  logic       fields_cut;     // length fields still to come: the cut stops at header offset 8
  logic       decode;         // a cycle that takes no bytes (header decode, settle or a first cut's compare)
  logic       header_decode;  // a resumed header whose fields are all held
  logic       settle;         // iSCSI ends of a decoded header added up
  logic [3:0] room8;
  logic       fields_done;
  logic       in_header;

  assign fields_cut = processing && !f_lv && f_hpos < 7'd8;
  assign header_decode = processing && !f_lv && f_hpos >= 7'd8;
  assign settle = processing && f_settle;
  assign decode = header_decode || settle || measure;
  assign room8 = 4'd8 - f_hpos[3:0];
  assign fields_done = fields_cut && 6'(room8) <= avail;
  assign in_header = !f_lv || f_to_h != 12'd0;

  // A 32-bit distance less a piece's byte count: the low six bits are subtracted and the
  // upper bits chosen between themselves and their decrement, which keeps a carry chain
  // out of the loop.
  function automatic logic [31:0] less_bytes(input logic [31:0] distance, input logic [5:0] bytes);
    logic [6:0]  low;
    logic [25:0] high;
    low = {1'b0, distance[5:0]} - {1'b0, bytes};
    high = low[6] ? distance[31:6] - 26'd1 : distance[31:6];
    return {high, low[5:0]};
  endfunction

  // LANES
  function automatic logic [5:0] lane_of(input logic [31:0] distance, input logic [5:0] from, input logic [5:0] room);
    return distance >= 32'(room) ? from + room : from + distance[5:0];
  endfunction

  logic [5:0] lane_h;
  logic [5:0] lane_d0;
  logic [5:0] lane_d1;
  logic [5:0] lane_e;
  logic       pdu_ends;
  logic       header_ends;
  logic [5:0] cut_end;
  logic       piece_done;

  always_comb begin
    lane_h = lane_of(32'(f_to_h), start, avail);
    lane_d0 = lane_of(32'(f_to_d0), start, avail);
    lane_d1 = f_pending ? a_bytes : lane_of(f_to_d1, start, avail);
    lane_e = f_pending ? a_bytes : lane_of(f_to_e, start, avail);
    pdu_ends = processing && f_lv && !f_pending && f_to_e <= 32'(avail);
    header_ends = processing && f_lv && f_to_h != 12'd0 && 32'(f_to_h) <= 32'(avail);
    if (decode)
      cut_end = start;
    else if (!processing)
      cut_end = a_bytes;
    else if (fields_cut)
      cut_end = fields_done ? start + 6'(room8) : a_bytes;
    else
      cut_end = lane_e;
    if (fields_cut) begin
      lane_h = cut_end;
      lane_d0 = cut_end;
      lane_d1 = cut_end;
      lane_e = cut_end;
    end
    piece_done = cut_end == a_bytes && !decode;
  end

  // The rotator is 64 bytes wide, so a cut that finishes its piece must start the next one
  // from offset 0, not from the piece size.
  logic [5:0] next_off;

  assign next_off = piece_done ? 6'd0 : cut_end;

  // LENGTH FIELDS
  // Only the first eight header bytes are needed, so they get a selector of their own beside
  // the assembly rotator. Each aligner entry is shifted on its own and the bytes are picked
  // afterwards, so the entry select stays off the shifter.
  logic [1:0][63:0][7:0] field_work;
  logic [1:0][63:0][7:0] field_moved;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      field_work[side] = '0;
      for (int lane = 0; lane < W; lane++)
        field_work[side][lane] = a_entries[side][8*lane +: 8];
      for (int step = 0; step < 6; step++) begin
        for (int lane = 0; lane < 64; lane++)
          field_moved[side][lane] = f_rotate_fields[step] ? field_work[side][(lane + (1 << step)) % 64] : field_work[side][lane];
        field_work[side] = field_moved[side];
      end
    end
  end

  function automatic logic [7:0] field(input int index, input logic [6:0] held, input logic from_held,
                                       input logic [7:0] shifted, input logic [511:0] assembly);
    return !from_held && 7'(index) >= held ? shifted : assembly[8*index +: 8];
  endfunction

  logic [7:0]  field_type;
  logic [7:0]  field_hlen;
  logic [7:0]  field_pdo;
  logic [31:0] field_plen;
  logic [7:0]  field_ahs;
  logic [23:0] field_dsl;
  logic [7:0]  byte_0;
  logic [7:0]  byte_4;
  logic [7:0]  byte_5;
  logic [7:0]  byte_6;
  logic [7:0]  byte_7;

  assign byte_0 = field(0, f_hpos, decode, field_work[a_side][0], f_ha);
  assign field_hlen = field(2, f_hpos, decode, field_work[a_side][2], f_ha);
  assign field_pdo = field(3, f_hpos, decode, field_work[a_side][3], f_ha);
  assign byte_4 = field(4, f_hpos, decode, field_work[a_side][4], f_ha);
  assign byte_5 = field(5, f_hpos, decode, field_work[a_side][5], f_ha);
  assign byte_6 = field(6, f_hpos, decode, field_work[a_side][6], f_ha);
  assign byte_7 = field(7, f_hpos, decode, field_work[a_side][7], f_ha);
  assign field_type = f_protocol ? {2'b00, byte_0[5:0]} : byte_0;
  assign field_plen = {byte_7, byte_6, byte_5, byte_4};
  assign field_ahs = byte_4;
  assign field_dsl = {byte_5, byte_6, byte_7};

  logic [8:0]  len_h2;
  logic [11:0] iscsi_h2;       // iSCSI header with any AHS length, so that a reserved one is skipped by its length
  logic        nvme_data;
  logic        shape_bad;      // length fields that no handled PDU has
  logic        unchecked;      // skipped at once, because no digest can be checked
  logic        digest_past;    // PLEN ends before the located header digest does
  logic        term;           // C2HTermReq
  logic [1:0]  kind_pre;
  logic        type_known;
  logic [11:0] new_to_h;
  logic [11:0] new_to_d0;
  logic [31:0] new_to_d1;
  logic [31:0] new_to_e;
  logic [1:0]  new_pad;
  logic [2:0]  new_tail;
  logic [6:0]  new_hlen;
  logic [6:0]  base;

  logic        fields_end_header;   // the header and its digest end with the length fields

  // A fields cut always ends at header offset 8, so its long differences take a constant; a
  // measuring cycle takes the held count. Type 0x03 is framed without a header digest, so its
  // header ends at HLEN.
  assign base = decode ? f_hpos : 7'd8;
  assign fields_end_header = (f_protocol ? iscsi_h2 : term ? 12'(field_hlen) : 12'(len_h2)) == 12'(base);
  assign iscsi_h2 = 12'd48 + {2'b00, field_ahs, 2'b00} + {9'd0, f_hd, 2'd0};

  always_comb begin
    if (!f_protocol) begin
      // A handled type with a header length other than 24 is reserved.
      type_known = (field_type == 8'h07 || field_type == 8'h03 || field_type == 8'h05 || field_type == 8'h09) &&
                   field_hlen == 8'd24;
      kind_pre = !type_known ? KIND_SKIP : field_type == 8'h07 ? KIND_DATA : KIND_CTRL;
      // A C2HTermReq carries no digest and its data follows the header, so PDO is not read.
      // Its distances are taken as for other types here and set in a settle cycle.
      term = field_type == 8'h03;
      len_h2 = 9'(field_hlen) + {6'd0, f_hd, 2'd0};
      nvme_data = field_plen > 32'(len_h2);
      shape_bad = field_hlen > 8'd60 || field_hlen < 8'd8 ||
                  (term ? field_plen < 32'(field_hlen) : field_plen < 32'(len_h2)) ||
                  (nvme_data && !term && (9'(field_pdo) < len_h2 || 32'(field_pdo) + {29'd0, f_dd, 2'd0} >= field_plen));
      unchecked = shape_bad && (!f_hd || field_hlen < 8'd8 || term);
      digest_past = f_hd && !term && field_hlen >= 8'd8 && field_plen < 32'(len_h2);
      new_pad = 2'd0;
      new_tail = {f_dd && nvme_data, 2'd0};
      new_hlen = 7'(field_hlen);
      new_to_h = 12'(len_h2) - 12'(base);
      new_to_d0 = nvme_data ? 12'(field_pdo) - 12'(base) : new_to_h;
      if (decode) begin
        new_to_e = field_plen - 32'(f_hpos);
        new_to_d1 = nvme_data ? field_plen - 32'(f_hpos) - {29'd0, f_dd, 2'd0} : 32'(new_to_h);
      end else begin
        new_to_e = field_plen - 32'd8;
        new_to_d1 = nvme_data ? field_plen - (f_dd ? 32'd12 : 32'd8) : 32'(new_to_h);
      end
      // A checked header is passed whole even where PLEN would end the PDU inside it.
      if (digest_past)
        new_to_e = 32'(new_to_h);
    end else begin
      type_known = field_type == 8'h25 || field_type == 8'h20 || field_type == 8'h21 || field_type == 8'h22 ||
                   field_type == 8'h24 || field_type == 8'h26 || field_type == 8'h31 || field_type == 8'h32 ||
                   field_type == 8'h3F;
      kind_pre = field_type == 8'h25 ? KIND_DATA : type_known ? KIND_CTRL : KIND_SKIP;
      len_h2 = 9'd48 + {field_ahs[6:0], 2'b00} + {6'd0, f_hd, 2'd0};
      nvme_data = 1'b0;
      term = 1'b0;
      shape_bad = field_ahs > 8'd2;
      unchecked = shape_bad && !f_hd;
      digest_past = 1'b0;
      new_pad = 2'(-field_dsl[1:0]);
      new_tail = {f_dd && field_dsl != 24'd0, new_pad};
      new_hlen = 7'd48 + {field_ahs[4:0], 2'b00};
      new_to_h = iscsi_h2 - 12'(base);
      new_to_d0 = new_to_h;
      new_to_d1 = '1;
      new_to_e = '1;
    end
    // A header of a bad shape is never placed, so its other distances are left as they come.
    // Without a digest to check it is skipped at once by its PDU length.
    if (shape_bad)
      kind_pre = KIND_SKIP;
  end

  // Ends of an iSCSI header measured in a fields cut, one cycle later. Neither can lie in
  // that cycle's cut, because the header still has at least 40 bytes to come.
  logic [31:0] pending_to_d1;
  logic [31:0] pending_to_e;
  logic [31:0] pending_length;

  assign pending_to_d1 = 32'(f_to_h) + 32'(f_dsl) - 32'(avail);
  assign pending_to_e = 32'(f_to_h) + 32'(f_dsl) + 32'(f_tail) - 32'(avail);
  assign pending_length = 32'(f_h2) + 32'(f_dsl) + 32'(f_tail);

  // Only data and control PDUs have size limits. A reserved PDU of any length is skipped and
  // counted as reserved, without a NOT_PLACED event.
  logic pending_too_big;

  assign pending_too_big = f_kind == KIND_DATA ? pending_length >= SIZE_LIMIT : f_kind == KIND_CTRL && pending_length > 32'd256;

  // A decoded iSCSI header has no cut of its own to spread the sum over, so a second cycle
  // without bytes adds up its ends. This keeps the data segment length off the field path.
  logic [31:0] settle_to_d1;
  logic [31:0] settle_to_e;

  assign settle_to_d1 = 32'(f_to_h) + 32'(f_dsl);
  assign settle_to_e = 32'(f_to_h) + 32'(f_dsl) + 32'(f_tail);

  // HEADER ASSEMBLY
  // The assembly is written in every cycle with a piece, whatever the cut does: bytes land at
  // or past the header position, which only a processed cut moves, so a dropped or repeated
  // cut leaves nothing that is read. Only a control header waiting for the ring is kept.
  logic [63:0][7:0] ha_next;
  logic [7:0]       header_fill;
  logic             ha_write;

  assign rotate = f_rotate;
  assign header_fill = 8'(f_hpos) + 8'(avail);
  assign ha_write = a_valid && !ring_hold && !f_hpos[6];

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      if (8'(index) >= 8'(f_hpos) && 8'(index) < header_fill)
        ha_next[index] = view[index];
      else
        ha_next[index] = f_ha[8*index +: 8];
    end
  end

  logic [10:0] header_tag;
  logic [31:0] header_offset;

  assign header_tag = f_protocol ? {ha_next[18][2:0], ha_next[19]} : {ha_next[9][2:0], ha_next[8]};
  assign header_offset = f_protocol ? {ha_next[40], ha_next[41], ha_next[42], ha_next[43]} :
                                      {ha_next[15], ha_next[14], ha_next[13], ha_next[12]};

  // RUN BOOKKEEPING
  // In-order data that ends its segment exactly at the run start merges the run; data that
  // runs past it overlaps bytes already taken, which the stated engine never sends.
  logic        run_active;
  logic        run_reached;
  logic        merge_now;
  logic        run_to_end;     // after a merging cut: the run reaches the PDU's end
  logic        merge_closes;   // the merged run ends the PDU
  logic        overlap;
  logic [15:0] seg_total;
  logic [15:0] run_new_start;
  logic [16:0] run_new_length;
  logic        run_fits;

  assign run_active = f_run_length != 16'd0;
  assign run_reached = run_active && 16'(avail) >= f_run_start;
  assign merge_now = processing && run_reached && 16'(avail) == f_run_start && a_last && !pdu_ends && !fields_cut;
  assign run_to_end = f_to_e == 32'(f_run_length);
  assign merge_closes = f_merge_apply && !hold && run_to_end;
  assign overlap = processing && run_reached && !merge_now;
  assign seg_total = first_cut ? 16'(a_bytes) : f_off == 6'd0 ? f_seg_length + 16'(a_bytes) : f_seg_length;
  // Without a run its length is 0, so start plus length is the kept run end or the new start.
  logic [16:0] run_new_end;

  assign run_new_start = run_active ? f_run_start : f_run_diff;
  assign run_new_length = 17'(f_run_length) + 17'(seg_total);
  assign run_new_end = (run_active ? f_run_end : 17'(f_run_diff)) + 17'(seg_total);
  // The room left to the run is counted down piece by piece from the measure, so the last
  // piece compares it with its own byte count only. A refused segment that starts short of
  // the run counts down the bytes to the run's start in the same register instead.
  logic [32:0] f_room_end;       // data bytes between the run's end so far and the data end
  logic [16:0] f_room_length;    // bytes the run can still take below 64 KiB
  logic        f_short_of_run;   // refused segment starts after the expected byte and before the run
  logic        room_end_fits;
  logic        room_length_fits;
  logic        reaches_run;      // refused segment turns out to overlap the run, so it is old, not refused

  assign room_end_fits = !f_room_end[32] && (f_room_end[31:6] != 26'd0 || f_room_end[5:0] >= a_bytes);
  assign room_length_fits = !f_room_length[16] && (f_room_length[15:6] != 10'd0 || f_room_length[5:0] >= a_bytes);
  assign run_fits = room_end_fits && room_length_fits;
  assign reaches_run = f_short_of_run && mode == MODE_REFUSE && segment_ends && !room_end_fits;

  // NEXT STATE
  logic       ring_wait;
  logic       abort_active;
  logic       advance;
  logic       cut_valid;
  logic       segment_ends;
  logic [5:0] consumed;
  logic [6:0] next_hpos;
  logic       ends_in_header;
  logic       header_long;

  // A header cut waits while a finished control header still has no ring entry to move to.
  assign ring_wait = ring_hold && processing && in_header;
  assign abort_active = abort_request && f_in_segment;
  // A continuation right after a merge waits for the merged CRC, because the data tree's
  // running register still holds the CRC from before the run.
  assign advance = a_valid && !hold && !ring_wait && !abort_active && !land && !f_merge_apply &&
                   !(f_merges != 3'd0 && first_cut && !a_load);
  assign cut_valid = advance && !decode;
  assign a_done = advance && piece_done;
  assign segment_ends = a_last && piece_done;
  assign consumed = decode ? 6'd0 : !processing ? avail : pdu_ends ? f_to_e[5:0] :
                    fields_cut && fields_done ? 6'(room8) : avail;
  assign next_hpos = f_hpos + 7'(consumed) > 7'd64 ? 7'd64 : f_hpos + 7'(consumed);
  assign ends_in_header = processing && segment_ends && !pdu_ends &&
                          (fields_cut ? !(fields_done && (unchecked || fields_end_header)) : in_header && !header_ends && f_held) &&
                          next_hpos != 7'd0 && !next_hpos[6];
  // A slot counts at most 63 held bytes. A reserved header longer than that, left by its
  // segment past byte 63, gives up its digest check and is skipped from there.
  assign header_long = processing && segment_ends && !pdu_ends && !fields_cut && in_header && !header_ends && f_held &&
                       next_hpos[6];

  // RING REFUSAL
  // A control header that ends when the ring has no slot left for it waits in the output
  // stage only while no control PDU with a slot waits for a later segment, since that
  // segment could sit behind the stalled pipeline. Otherwise the header is refused, and so
  // is the rest of its segment from the PDU's first byte. The working state goes back to the
  // refused byte, so a segment that continues this one is out of order.
  logic        ring_claim;      // a control header that takes a slot ends in this cut
  logic        ring_refuse;
  logic        refuse_whole;    // the PDU is the segment's first, so nothing of the segment is kept
  logic        ring_partial;
  logic [31:0] pdu_start;
  logic [31:0] refuse_from;
  logic [15:0] refuse_length;   // from the PDU's first byte to the end of the piece
  logic [15:0] refuse_total;

  assign ring_claim = header_ends && f_kind == KIND_CTRL && !f_too_big && f_held;
  assign ring_refuse = processing && !decode && ring_claim && !f_ring_room && f_ring_waiting;
  assign refuse_whole = first_cut || f_first_pdu;
  assign ring_partial = ring_refuse && !refuse_whole;

  // POOL REFUSAL
  // A segment without a pool slot is refused at its first cut only when it continues a header
  // that the segment ahead left unfinished. Any other such segment is refused from the first
  // byte of a header that it leaves unfinished, which began in the segment, and its earlier
  // PDUs are kept, so the segment that completes a control PDU with a slot is never refused for
  // want of one. The test is the last cut starting inside a header that does not end in it. It
  // leaves out the rare headers that would not be held (a shape skipped at once, one past 63
  // bytes), which are refused as well, to keep the decode off the cut's timing.
  logic        slot_now;        // the segment owns or reserved a pool slot
  logic        pool_refuse;
  logic        tail_refuse;     // refused after the segment's first byte was taken

  assign slot_now = first_cut ? a_owned || a_spare_ok : f_slot_valid || f_spare_ok;
  assign pool_refuse = processing && !decode && a_last && !slot_now && in_header && f_held && !header_ends && !pdu_ends &&
                       (!fields_cut || !fields_done || 6'(room8) == avail);
  assign tail_refuse = ring_refuse || pool_refuse;
  assign pdu_start = a_seq + 32'(start) - 32'(f_pdu_count);
  assign refuse_from = !refuse_whole ? pdu_start : first_cut ? a_seq : f_seg_seq;
  assign refuse_length = 16'(a_bytes) - 16'(start) + 16'(f_pdu_count);
  assign refuse_total = f_off == 6'd0 ? f_refuse_length + 16'(a_bytes) : f_refuse_length;

  // Each room is positive wherever it is read, so it is summed in 32 bits and then widened.
  // A 33-bit sum would carry a sequence that wraps past zero into the sign bit. Three
  // operands keep the sequence difference off a chain of two subtractions.
  logic [31:0] room_to_end;
  logic [31:0] room_to_run;

  assign room_to_end = f_to_d1 + f_expected - a_seq;
  assign room_to_run = 32'(f_run_start) + f_expected - a_seq;

  always_ff @(posedge clk) begin
    if (advance && measure) begin
      if (!run_active)
        f_room_end <= 33'(room_to_end);
      else if (run_extends)
        f_room_end <= 33'(f_to_d1) - 33'(f_run_end);
      else
        f_room_end <= 33'(room_to_run);
      f_room_length <= 17'h0FFFF - 17'(f_run_length);
    end else if (advance) begin
      f_room_end <= f_room_end - 33'(a_bytes);
      f_room_length <= f_room_length - 17'(a_bytes);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      f_short_of_run <= 1'b0;
    else if (land_copy || (cut_valid && segment_ends))
      f_short_of_run <= 1'b0;
    else if (advance && measure)
      f_short_of_run <= run_active && !f_stale && diff != 32'd0 && diff[31:16] == 16'd0 && diff[15:0] < f_run_start;
  end

  // UNPACKED LANDED ROW
  // Distances count from the segment's first byte. A header held in the pool is measured by
  // its own cycle, which reads the length fields there.
  logic [2:0]  land_section;
  logic [21:0] land_left;
  logic [2:0]  land_tail;
  logic [31:0] land_diff;
  logic        land_lv;
  logic [11:0] land_to_h;
  logic [11:0] land_to_d0;
  logic [31:0] land_to_d1;
  logic [31:0] land_to_e;
  logic [1:0]  land_kind;
  logic [2:0]  land_mode;
  logic [3:0]  land_reason;
  logic        land_term;      // C2HTermReq row, which keeps the data digest flag in its tag field

  assign land_section = land_row[CTX_SECTION +: 3];
  assign land_left = land_row[CTX_LEFT +: 22];
  assign land_tail = {land_row[CTX_DATA_DIG], land_row[CTX_PAD +: 2]};
  assign land_diff = a_seq - land_row[CTX_EXPECTED +: 32];
  assign land_term = (land_section == SEC_CTRL || land_section == SEC_GAP_CTRL) && land_row[CTX_TAG + 10];

  always_comb begin
    land_lv = 1'b1;
    land_to_h = '0;
    land_to_d0 = '0;
    land_to_d1 = '0;
    land_to_e = 32'(land_left);
    land_kind = KIND_SKIP;
    case (land_section)
      SEC_HEADER: begin
        land_lv = 1'b0;
        land_to_e = '0;
      end
      SEC_GAP_DATA, SEC_GAP_CTRL: begin
        land_to_d0 = 12'(land_row[CTX_CRC +: 9]);
        land_to_d1 = 32'(land_left) - {29'd0, land_row[CTX_DATA_DIG], 2'd0};
        land_kind = land_section == SEC_GAP_DATA ? KIND_DATA : KIND_CTRL;
      end
      SEC_DATA, SEC_CTRL: begin
        land_to_d1 = land_left > 22'(land_tail) ? 32'(land_left - 22'(land_tail)) : 32'd0;
        land_kind = land_section == SEC_DATA ? KIND_DATA : KIND_CTRL;
      end
      default: begin
        land_to_e = {land_row[CTX_OFFSET +: 10], land_left};
      end
    endcase
  end

  always_comb begin
    land_reason = 4'd0;
    if (!land_row[CTX_OPEN]) begin
      land_mode = MODE_CLOSED;
    end else if (land_diff == 32'd0) begin
      land_mode = MODE_PROCESS;
    end else if (land_diff[31]) begin
      land_mode = MODE_OLD;
      land_reason = WHY_OLD;
    end else begin
      land_mode = MODE_MEASURE;
    end
  end

  assign land_ok = !hold && !ring_hold;
  assign land_copy = land && !hold;

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_off <= '0;
      f_started <= 1'b0;
      f_in_segment <= 1'b0;
      f_ring_busy <= 1'b0;
      f_ring_partial <= 1'b0;
      f_open <= 1'b0;
      f_lv <= 1'b0;
      f_pending <= 1'b0;
      f_settle <= 1'b0;
      f_first_mode <= MODE_MEASURE;
      f_first_reason <= 4'd0;
      f_stale <= 1'b0;
      f_merge_apply <= 1'b0;
      f_merges <= '0;
      f_merge_seed <= 1'b0;
    end else begin
      if (ring_copy)
        f_ring_busy <= 1'b0;
      if (cut_valid && ring_claim && !ring_refuse)
        f_ring_busy <= 1'b1;
      if (abort_active || (cut_valid && segment_ends))
        f_ring_partial <= 1'b0;
      else if (cut_valid && ring_partial)
        f_ring_partial <= 1'b1;
      // A measuring cycle takes no bytes, so the cut after it is still the segment's first.
      if (advance && !decode) begin
        f_off <= next_off;
        f_started <= !piece_done;
      end
      if (cut_valid && first_cut)
        f_in_segment <= !segment_ends;
      else if (cut_valid && segment_ends)
        f_in_segment <= 1'b0;
      if (abort_active)
        f_in_segment <= 1'b0;

      // Mode of the next first cut
      if (land_copy) begin
        f_first_mode <= land_mode;
        f_first_reason <= land_reason;
      end else if (advance && measure) begin
        f_first_mode <= f_stale ? MODE_REFUSE : diff == 32'd0 ? MODE_PROCESS : diff[31] || run_overlaps ? MODE_OLD :
                        run_extends ? MODE_RUN : MODE_REFUSE;
        f_first_reason <= f_stale ? WHY_ORDER : diff == 32'd0 ? 4'd0 : diff[31] || run_overlaps ? WHY_OLD :
                          run_extends ? 4'd0 : WHY_ORDER;
      end else if (cut_valid && segment_ends) begin
        f_first_mode <= !f_open ? MODE_CLOSED : processing && !overlap && !merge_now && !tail_refuse ? MODE_PROCESS : MODE_MEASURE;
        f_first_reason <= 4'd0;
      end
      if (kill_valid && kill_conn == f_seg_conn) begin
        f_open <= 1'b0;
        f_first_mode <= MODE_CLOSED;
        f_first_reason <= 4'd0;
      end else if (land_copy) begin
        f_open <= land_row[CTX_OPEN];
      end

      if (land_copy)
        f_stale <= 1'b0;
      else if (cut_valid && overlap)
        f_stale <= 1'b1;

      if (cut_valid && merge_now)
        f_merge_apply <= 1'b1;
      else if (!hold)
        f_merge_apply <= 1'b0;

      f_merges <= f_merges + 3'(cut_valid && merge_now) - 3'(merge_end);

      if (cut_valid && merge_now)
        f_merge_seed <= 1'b1;
      else if (cut_valid && first_cut)
        f_merge_seed <= 1'b0;

      if (land_copy) begin
        f_lv <= land_lv;
        f_pending <= 1'b0;
        f_settle <= 1'b0;
      end else if (advance && processing) begin
        f_pending <= (fields_done || header_decode) && (f_protocol || (term && !unchecked));
        f_settle <= (header_decode && f_protocol) || ((fields_done || header_decode) && term && !unchecked);
        if (pdu_ends || tail_refuse)
          f_lv <= 1'b0;
        else if (fields_done || decode)
          f_lv <= 1'b1;
      end else if (merge_closes) begin
        f_lv <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (land_copy)
      f_ha <= land_pool;
    else if (ha_write)
      f_ha <= ha_next;
  end

  // A control row keeps the count in its tag field, since control PDUs have no tag.
  always_ff @(posedge clk) begin
    if (land_copy)
      f_pdu_count <= land_section == SEC_CTRL || land_section == SEC_GAP_CTRL ? {1'b0, land_row[CTX_TAG +: 10]} : 11'(land_held);
    else if (advance && processing)
      f_pdu_count <= pdu_ends || tail_refuse ? 11'd0 : f_pdu_count + 11'(consumed) < f_pdu_count ? 11'h7FF : f_pdu_count + 11'(consumed);
  end

  always_ff @(posedge clk) begin
    if (land_copy) begin
      f_protocol <= land_row[CTX_PROTOCOL];
      f_hd <= land_row[CTX_HDR_DIG];
      f_dd <= land_row[CTX_DATA_DIG] || land_term;
      f_expected <= land_row[CTX_EXPECTED +: 32];
      f_run_start <= land_row[RUN_START +: 16];
      f_run_length <= land_row[RUN_LENGTH +: 16];
      f_run_crc <= land_row[RUN_CRC +: 32];
      f_run_end <= 17'(land_row[RUN_START +: 16]) + 17'(land_row[RUN_LENGTH +: 16]);
      f_tag <= land_row[CTX_TAG +: 11];
      f_pad <= land_row[CTX_PAD +: 2];
      f_tail <= {land_row[CTX_DATA_DIG], land_row[CTX_PAD +: 2]};
      f_hlen <= 7'(land_row[CTX_OFFSET +: 9]);
      f_kind <= land_kind;
      f_has_data <= !land_term;
      f_term <= land_term;
      f_reserved <= 1'b0;
      f_held <= 1'b1;
      f_too_big <= 1'b0;
      f_hpos <= {1'b0, land_held};
      f_rotate <= 6'd0 - land_held;
      f_rotate_fields <= 6'd0 - land_held;
      f_to_h <= land_to_h;
      f_to_d0 <= land_to_d0;
      f_to_d1 <= land_to_d1;
      f_to_e <= land_to_e;
      f_row_crc <= land_row[CTX_CRC +: 32];
      f_row_offset <= land_row[CTX_OFFSET +: 22];
      f_row_section <= land_row[CTX_SECTION +: 3];
    end else if (f_merge_apply && !hold) begin
      // The live state jumps over the run that the output stage merges. A run that reaches
      // the PDU's end completes the PDU.
      f_expected <= f_expected + 32'(f_run_length);
      f_to_d1 <= f_to_d1 - 32'(f_run_length);
      f_to_e <= f_to_e - 32'(f_run_length);
      if (merge_closes) begin
        f_hpos <= 7'd0;
        f_rotate <= 6'd0;
        f_rotate_fields <= 6'd0;
        f_to_h <= '0;
        f_to_d0 <= '0;
        f_kind <= KIND_SKIP;
        f_held <= 1'b1;
      end
      f_run_start <= 16'd0;
      f_run_length <= 16'd0;
      f_run_end <= 17'd0;
    end else if (advance && measure) begin
      f_run_diff <= diff[15:0];
    end else if (advance && running && segment_ends && run_fits) begin
      f_run_start <= run_new_start;
      f_run_length <= run_new_length[15:0];
      f_run_end <= run_new_end;
    end else if (advance && processing) begin
      if (piece_done)
        f_expected <= a_seq + 32'(a_bytes);
      if (tail_refuse)
        f_expected <= refuse_from;
      if (header_ends)
        f_tag <= header_tag;
      // The run keeps its place in the sequence while the expected byte moves towards it.
      f_run_start <= f_run_start > 16'(consumed) ? f_run_start - 16'(consumed) : 16'd0;
      if (run_active)
        f_run_end <= f_run_end - 17'(consumed);
      if (pdu_ends || tail_refuse) begin
        f_hpos <= 7'd0;
        f_rotate <= next_off;
        f_rotate_fields <= next_off;
        f_to_h <= '0;
        f_to_d0 <= '0;
        f_to_d1 <= '0;
        f_to_e <= '0;
        f_kind <= KIND_SKIP;
        f_reserved <= 1'b0;
        f_too_big <= 1'b0;
        f_held <= 1'b1;
        f_term <= 1'b0;
      end else if (settle && f_protocol) begin
        f_to_d1 <= settle_to_d1;
        f_to_e <= settle_to_e;
        f_too_big <= pending_too_big;
      end else if (settle) begin
        f_to_h <= f_to_h - {9'd0, f_hd, 2'd0};
        f_to_d0 <= f_to_h - {9'd0, f_hd, 2'd0};
        f_to_d1 <= f_to_e;
        f_has_data <= 1'b0;
      end else if (fields_done || decode) begin
        f_hpos <= decode ? f_hpos : 7'd8;
        f_rotate <= next_off - (decode ? f_hpos[5:0] : 6'd8);
        f_rotate_fields <= next_off - (decode ? f_hpos[5:0] : 6'd8);
        f_to_h <= new_to_h;
        f_to_d0 <= new_to_d0;
        f_to_d1 <= new_to_d1;
        f_to_e <= new_to_e;
        f_kind <= kind_pre;
        // An 8-byte header that ends with its fields cut has no digest left to check, so it is
        // skipped by its length like an unchecked one and holds no pool slot.
        f_reserved <= (!type_known || shape_bad) && !unchecked && !(fields_done && fields_end_header);
        f_held <= !unchecked && !(fields_done && fields_end_header);
        f_too_big <= !f_protocol && (kind_pre == KIND_DATA ? field_plen >= SIZE_LIMIT : kind_pre == KIND_CTRL && field_plen > 32'd256);
        f_dsl <= field_dsl;
        f_has_data <= f_protocol ? field_dsl != 24'd0 : nvme_data;
        f_term <= term;
        f_h2 <= f_protocol ? iscsi_h2 : 12'(len_h2);
        f_tail <= new_tail;
        f_pad <= new_pad;
        f_hlen <= new_hlen;
      end else begin
        // A cut that neither ends the PDU nor stops at the length fields takes the rest of
        // the piece, so the distances drop by the piece's remaining bytes.
        f_hpos <= next_hpos;
        f_rotate <= 6'd0 - next_hpos[5:0];
        f_rotate_fields <= 6'd0 - next_hpos[5:0];
        f_to_h <= f_to_h > 12'(avail) ? f_to_h - 12'(avail) : 12'd0;
        f_to_d0 <= f_to_d0 > 12'(avail) ? f_to_d0 - 12'(avail) : 12'd0;
        f_to_d1 <= f_pending ? pending_to_d1 : f_to_d1 > 32'(avail) ? less_bytes(f_to_d1, avail) : 32'd0;
        f_to_e <= f_pending ? pending_to_e : less_bytes(f_to_e, avail);
        if (f_pending)
          f_too_big <= pending_too_big;
        if (header_long) begin
          f_held <= 1'b0;
          f_reserved <= 1'b0;
        end
      end
    end
  end

  // Segment bookkeeping
  always_ff @(posedge clk) begin
    if (kill_valid && kill_conn == f_seg_conn && (f_mode == MODE_PROCESS || f_mode == MODE_RUN) && !(cut_valid && first_cut))
      f_mode <= MODE_DISCARD;
    if (cut_valid) begin
      if (first_cut) begin
        f_mode <= mode;
        f_seg_conn <= a_conn;
        f_seg_seq <= a_seq;
        f_seg_length <= 16'(a_bytes);
        f_seg_reason <= seg_reason;
        f_spare_ok <= a_spare_ok;
        f_spare <= a_spare;
        f_slot_valid <= a_owned;
        f_slot <= a_owned_slot;
      end else begin
        if (!(kill_valid && kill_conn == f_seg_conn))
          f_mode <= mode;
        if (f_off == 6'd0)
          f_seg_length <= f_seg_length + 16'(a_bytes);
      end
      if (overlap) begin
        f_mode <= MODE_OLD;
        f_seg_reason <= WHY_OLD;
      end
      if (ring_refuse) begin
        f_mode <= MODE_REFUSE;
        f_seg_reason <= WHY_RING;
      end
      if (pool_refuse) begin
        f_mode <= MODE_REFUSE;
        f_seg_reason <= WHY_POOL;
      end
      if (pdu_ends)
        f_first_pdu <= 1'b0;
      else if (first_cut)
        f_first_pdu <= 1'b1;
      if (ring_partial) begin
        f_refuse_seq <= pdu_start;
        f_refuse_length <= refuse_length;
      end else begin
        f_refuse_length <= refuse_total;
      end
    end
  end

  // POOL WRITE OF A PARTIAL HEADER
  logic       pool_pending;
  logic [5:0] pool_slot_next;

  assign pool_slot_next = first_cut ? (a_owned ? a_owned_slot : a_spare) : f_slot_valid ? f_slot : f_spare;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pool_pending <= 1'b0;
    else
      pool_pending <= cut_valid && ends_in_header && slot_now;
  end

  // The slot is taken in every cycle and read only with the write, which keeps the cut's
  // end off an enable.
  always_ff @(posedge clk) begin
    pool_write_slot <= pool_slot_next;
  end

  assign pool_write = pool_pending;
  assign pool_write_data = f_ha;

  // RING HEADERS
  // A finished control header is copied out of the assembly into one of two entries, so that
  // the next headers can be cut while the output stage still has to write it to its slot. The
  // assembly waits only while both entries are taken. header_taken comes late from the output
  // stage, so it reaches the count and the read side's register only, and an entry freed by it
  // takes a copy one cycle later.
  logic [1:0][511:0] ring_header;
  logic [1:0]        ring_count;
  logic              ring_read;
  logic              ring_write;

  assign ring_copy = f_ring_busy && ring_count != 2'd2;
  assign ring_hold = f_ring_busy && !ring_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_count <= '0;
      ring_read <= 1'b0;
      ring_write <= 1'b0;
    end else begin
      ring_count <= ring_count + 2'(ring_copy) - 2'(header_taken);
      if (header_taken)
        ring_read <= !ring_read;
      if (ring_copy)
        ring_write <= !ring_write;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_copy)
      ring_header[ring_write] <= f_ha;
  end

  assign header_bytes = ring_header[ring_read];

  // RING ROOM
  // The producer count is counted ahead here for every control header that will take a slot,
  // and taken back for one that leaves the output stage without it. The flag takes a header
  // into account two cycles after its end, which is soon enough, because the next control
  // header's end comes at least two cuts later.
  logic [12:0] ring_used;

  assign ring_used = f_ring_next - ring_cons;

  always_ff @(posedge clk) begin
    if (!rst_n)
      f_ring_next <= '0;
    else
      f_ring_next <= f_ring_next + 13'(cut_valid && ring_claim && !ring_refuse) - 13'(ring_dropped);
  end

  always_ff @(posedge clk) begin
    f_ring_room <= ring_used < 13'd1 << ring_slots_log2;
  end

  // WAITING CONTROL PDUS
  // A connection is marked while its last framed segment ended inside a control PDU that
  // has a slot. The mark follows the context, so an aborted segment puts its connection's
  // mark back only while the PDU that waited at its start is still in progress, and a
  // teardown or a host command that rewrites the context clears it. The two never meet in
  // one cycle, because a command acts only with no segment in flight.
  // The flag trails the marks by a cycle. A header end sees every mark of the cuts before
  // it, because it comes at least two cuts after the end of the PDU before it, and a segment
  // of another connection lands its context before its first cut.
  logic [255:0] ring_marks;
  logic         ring_open_now;     // the working state is inside a control PDU with a slot
  logic         ring_open_after;   // and still is after this cut
  logic         mark_write;
  logic [7:0]   mark_conn;
  logic         mark_value;
  logic         mark_clear;
  logic [7:0]   clear_conn;

  assign ring_open_now = f_lv && f_kind == KIND_CTRL && !f_too_big && f_held && f_to_h == 12'd0;
  assign ring_open_after = f_lv && f_kind == KIND_CTRL && !f_too_big && f_held && (f_to_h == 12'd0 || header_ends) &&
                           !pdu_ends && !ring_refuse;
  assign mark_write = abort_active || (cut_valid && processing && (segment_ends || pdu_ends));
  assign mark_conn = abort_active ? f_seg_conn : a_conn;
  assign mark_value = abort_active ? f_waiting_start && f_first_pdu : segment_ends && ring_open_after;
  assign mark_clear = kill_valid || cmd_rewrite;
  assign clear_conn = kill_valid ? kill_conn : cmd_conn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_marks <= '0;
      f_ring_waiting <= 1'b0;
    end else begin
      for (int index = 0; index < 256; index++) begin
        if (mark_clear && clear_conn == 8'(index))
          ring_marks[index] <= 1'b0;
        else if (mark_write && mark_conn == 8'(index))
          ring_marks[index] <= mark_value;
      end
      f_ring_waiting <= |ring_marks;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && first_cut) begin
      f_waiting_start <= ring_open_now;
      f_start_left <= f_to_e[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      f_claimed <= 1'b0;
    else if (cut_valid)
      f_claimed <= ((f_claimed && !first_cut) || (ring_claim && !ring_refuse)) && !pdu_ends && !tail_refuse;
  end

  // TAG PREFETCH
  // The lookup goes out in the cut where the tag bytes arrive, before the header is checked.
  logic tag_arrives;

  assign tag_arrives = processing && f_lv && in_header && f_kind == KIND_DATA && !f_too_big &&
                       (f_protocol ? f_hpos < 7'd20 && header_fill >= 8'd20 : f_hpos < 7'd10 && header_fill >= 8'd10);

  always_ff @(posedge clk) begin
    if (!rst_n)
      prefetch_valid <= 1'b0;
    else
      prefetch_valid <= cut_valid && tag_arrives;
  end

  always_ff @(posedge clk) begin
    prefetch_conn <= a_conn;
    prefetch_tag <= header_tag;
  end

  // ABORT
  // An abort that cut a control PDU with a slot of its own, or that completed the PDU that
  // waited at the segment's start, sends one more record down the pipeline behind the
  // segment's cuts. The output stage raises the cut slot's event from it after the PDU's
  // writes, and the record with a completed PDU writes back the row that the segment found
  // with that PDU skipped, so the second delivery writes nothing to its slot. That record
  // retires the segment in place of the abort.
  logic abort_restore;
  logic abort_cut;
  logic f_marker;          // abort record still to enter the record stages
  logic f_marker_restore;
  logic f_marker_cut;

  assign abort_restore = f_waiting_start && !f_first_pdu;
  assign abort_cut = f_claimed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_retire <= 1'b0;
      abort_event <= 1'b0;
      f_marker <= 1'b0;
    end else begin
      abort_retire <= abort_active && !abort_restore;
      abort_event <= abort_active;
      if (abort_active)
        f_marker <= abort_restore || abort_cut;
      else if (!hold_record)
        f_marker <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_active) begin
      f_marker_restore <= abort_restore;
      f_marker_cut <= abort_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_active) begin
      abort_spare <= f_spare_ok;
      abort_spare_slot <= f_spare;
      abort_conn <= f_seg_conn;
      abort_seq <= f_seg_seq;
      abort_length <= f_seg_length;
      abort_protocol <= f_protocol;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_end)
      f_merge_crc <= merge_crc;
  end

  // FIRST RECORD STAGE
  logic           c_valid;
  logic [8*W-1:0] c_data;
  logic [5:0]     c_start;
  logic [5:0]     c_end;
  logic [5:0]     c_lane_h;
  logic [5:0]     c_lane_d0;
  logic [5:0]     c_lane_d1;
  logic           c_header_on;
  logic           c_data_on;
  logic           c_place_on;
  logic           c_run;
  logic [5:0]     c_run_end;        // lane just past a run cut's bytes inside the data section
  logic [1:0]     c_header_select;
  logic [1:0]     c_data_select;
  logic [31:0]    c_header_crc;
  logic [31:0]    c_data_crc;
  logic [11:0]    c_to_d0;
  logic [21:0]    c_to_d1;
  logic [31:0]    c_data_length;
  logic [31:0]    c_seq;
  logic           c_load;
  logic [21:0]    c_load_offset;
  logic [2:0]     c_load_section;
  logic [21:0]    c_run_base;      // buffer offset of a loaded run segment's first byte
  logic [31:0]    c_header_offset;
  logic           c_header_ends;
  logic           c_pdu_ends;
  logic           c_header_check;
  logic           c_data_check;
  logic           c_ring_start;
  logic           c_reserved;
  logic [3:0]     c_reason;
  logic [1:0]     c_kind;
  logic [2:0]     c_mode;
  logic [7:0]     c_conn;
  logic           c_seg_last;
  logic           c_late_refuse;   // refused at its last cut for want of a pool slot
  logic           c_late_whole;    // and from its first byte
  logic [31:0]    c_seg_seq;
  logic [15:0]    c_seg_length;
  logic [3:0]     c_seg_reason;
  logic [10:0]    c_pdu_count;
  logic           c_write_back;
  logic           c_pool_own;
  logic [5:0]     c_pool_slot;
  logic           c_spare_ok;
  logic [5:0]     c_spare;
  logic           c_protocol;
  logic           c_merge;
  logic [15:0]    c_merge_length;
  logic [31:0]    c_merge_crc;
  logic           c_marker;        // abort record
  logic           c_restore;       // with the row that its segment found
  logic           c_ring_cut;      // with the cut slot's event

  logic [1:0] header_select;
  logic [1:0] data_select;
  logic       data_starts;
  logic       run_refused;

  // The data CRC starts in the cut where the data section does, and a loaded segment
  // continues the CRC of its row; a run starts from zero or from the run's CRC.
  assign data_starts = !running && (f_to_d0 != 12'd0 || in_header);
  assign run_refused = running && segment_ends && !run_fits;

  always_comb begin
    header_select = 2'd0;
    if (in_header && f_hpos == 7'd0)
      header_select = 2'd1;
    else if (load)
      header_select = 2'd2;
    data_select = 2'd0;
    if (data_starts)
      data_select = 2'd1;
    else if (load || (first_cut && f_merge_seed))
      data_select = 2'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      c_valid <= 1'b0;
    else if (!hold_record)
      c_valid <= cut_valid || f_marker;
  end

  always_ff @(posedge clk) begin
    if (!hold_record) begin
      c_data <= a_data;
      c_start <= start;
      c_end <= cut_end;
      c_lane_h <= lane_h;
      c_lane_d0 <= lane_d0;
      c_lane_d1 <= lane_d1;
      c_header_on <= processing && in_header && (fields_cut ? !(fields_done && unchecked) : f_held);
      c_data_on <= processing && !fields_cut && f_kind != KIND_SKIP;
      c_place_on <= processing && !fields_cut && f_kind != KIND_SKIP && !f_too_big && !ring_refuse;
      c_run <= running;
      // A run segment that passes the data end places only the bytes up to it.
      c_run_end <= f_room_end[32] ? 6'd0 : f_room_end[31:6] != 26'd0 || f_room_end[5:0] >= a_bytes ? a_bytes : f_room_end[5:0];
      c_header_select <= header_select;
      c_data_select <= data_select;
      c_header_crc <= f_row_crc;
      c_data_crc <= running ? (run_active ? f_run_crc : 32'd0) : load ? f_row_crc : f_merge_crc;
      c_to_d0 <= f_to_d0;
      c_to_d1 <= f_to_d1[21:0];
      c_data_length <= f_to_d1 - 32'(f_to_d0);
      c_seq <= a_seq;
      c_load <= load;
      c_load_offset <= f_row_offset;
      c_load_section <= f_row_section;
      c_run_base <= f_row_offset + 22'(f_run_diff);
      c_header_offset <= header_offset;
      c_header_ends <= header_ends;
      c_pdu_ends <= pdu_ends;
      c_header_check <= header_ends && f_hd && f_held && !f_term && !ring_refuse;
      c_data_check <= pdu_ends && f_dd && f_kind != KIND_SKIP && f_has_data && !ring_refuse;
      c_ring_start <= ring_claim && !ring_refuse;
      // An 8-byte header ends with its fields cut, so it is counted there.
      c_reserved <= ((header_ends || header_long) && f_reserved) ||
                    (processing && fields_done && (unchecked || (!type_known && fields_end_header)));
      c_reason <= header_ends && f_too_big ? (f_kind == KIND_CTRL ? WHY_CTRL_BIG : WHY_PDU_SIZE) : 4'd0;
      c_kind <= f_too_big || ring_refuse ? KIND_SKIP : f_kind;
      c_mode <= run_refused || ring_refuse ? MODE_REFUSE : overlap || reaches_run ? MODE_OLD : mode;
      c_late_refuse <= pool_refuse;
      c_late_whole <= pool_refuse && refuse_whole;
      c_conn <= a_conn;
      c_seg_last <= segment_ends;
      c_seg_seq <= ring_partial ? pdu_start : f_ring_partial ? f_refuse_seq : first_cut ? a_seq : f_seg_seq;
      c_seg_length <= ring_partial ? refuse_length : f_ring_partial ? refuse_total : seg_total;
      c_seg_reason <= ring_refuse ? WHY_RING : run_refused ? (room_end_fits ? WHY_RUN_SIZE : WHY_ORDER) :
                      overlap || reaches_run ? WHY_OLD : seg_reason;
      c_pdu_count <= f_pdu_count;
      c_write_back <= segment_ends && ((processing && !overlap && !(ring_refuse && refuse_whole)) || (running && run_fits) ||
                                       f_ring_partial);
      c_pool_own <= ends_in_header && slot_now;
      c_pool_slot <= pool_slot_next;
      c_spare_ok <= first_cut ? a_spare_ok : f_spare_ok;
      c_spare <= first_cut ? a_spare : f_spare;
      c_protocol <= f_protocol;
      c_merge <= merge_now;
      c_merge_length <= f_run_length;
      c_merge_crc <= f_run_crc;
      c_marker <= f_marker;
      c_restore <= f_marker_restore;
      c_ring_cut <= f_marker_cut;
    end
  end

  // SECOND RECORD STAGE
  // Offsets, sequence numbers and the write-back row come from the first stage's record and
  // from the working state, which now stands just after the cut. Only one sum is on any
  // path: a PDU's end offset is set at its header end or load, later cuts subtract their
  // remaining data from it, and the row's offset is left to the output stage.
  logic [21:0] g_base;        // buffer or ring offset of the PDU's first data byte
  logic [22:0] g_end;         // offset just past its data
  logic [21:0] g_run;         // placement offset of the next run byte
  logic [31:0] g_length;      // data length of the PDU in progress
  logic [21:0] base_now;
  logic [22:0] end_wide;
  logic [21:0] run_now;
  logic [21:0] cut_offset;
  logic [31:0] cut_seq_end;
  logic [31:0] pdu_seq;

  always_comb begin
    base_now = g_base;
    end_wide = g_end;
    if (c_load) begin
      base_now = c_load_offset;
      end_wide = 23'(c_load_offset) + 23'(c_data_length[21:0]);
    end
    if (c_header_ends) begin
      base_now = c_kind == KIND_CTRL ? 22'(f_hlen) : c_header_offset[21:0];
      end_wide = 23'(base_now) + 23'(c_data_length[21:0]);
    end
    run_now = c_load ? c_run_base : g_run;
    if (c_run)
      cut_offset = run_now;
    else if (c_header_ends)
      cut_offset = base_now;
    else if (c_load)
      cut_offset = c_load_offset;
    else if (c_to_d0 != 12'd0)
      cut_offset = g_base;
    else
      cut_offset = g_end[21:0] - c_to_d1;
    cut_seq_end = c_seq + 32'(c_end);
    pdu_seq = c_seq + 32'(c_start) - 32'(c_pdu_count);
  end

  always_ff @(posedge clk) begin
    if (c_valid && !hold_record) begin
      g_base <= base_now;
      g_end <= end_wide;
      if (c_load || c_header_ends)
        g_length <= c_data_length;
      if (c_run)
        g_run <= run_now + 22'(c_end - c_start);
    end
  end

  // Write-back row
  logic [191:0] row;
  logic [1:0]   row_crc;
  logic         row_header;
  logic [31:0]  row_to_e;
  logic [31:0]  row_skip_to_e;                 // SKIP distance less a run merged in this cycle

  // A segment that ends with an iSCSI header's length fields writes its row before the
  // working state has added up the PDU's end, so the row takes the sum itself.
  // A merging cut is never a fields cut, so its row takes the plain distance and the two sums
  // stay apart.
  assign row_to_e = f_pending && f_protocol ? settle_to_e : f_to_e;
  assign row_skip_to_e = c_merge ? f_to_e - 32'(c_merge_length) : row_to_e;

  // A header that is not held (a reserved shape) is skipped by its length instead. A PDU that
  // ended with its fields cut has no bytes left, so the row stands at the next PDU's start.
  assign row_header = !f_lv || (f_to_h != 12'd0 && f_held) || (c_merge && run_to_end) ||
                      (!(f_pending && f_protocol) && f_to_e == 32'd0);

  always_comb begin
    row = '0;
    row[CTX_EXPECTED +: 32] = c_merge ? f_expected + 32'(c_merge_length) : f_expected;
    row[CTX_OPEN] = f_open;
    row[CTX_PROTOCOL] = f_protocol;
    row[CTX_HDR_DIG] = f_hd;
    row[CTX_DATA_DIG] = f_dd;
    row[RUN_START +: 16] = f_run_start;
    row[RUN_LENGTH +: 16] = f_run_length;
    row[RUN_CRC +: 32] = f_run_crc;
    row_crc = 2'd1;
    if (row_header) begin
      row[CTX_SECTION +: 3] = SEC_HEADER;
      row_crc = 2'd0;
    end else if (f_kind == KIND_SKIP || f_too_big) begin
      row[CTX_SECTION +: 3] = SEC_SKIP;
      row[CTX_LEFT +: 22] = row_skip_to_e[21:0];
      row[CTX_OFFSET +: 22] = {12'd0, row_skip_to_e[31:22]};
      row_crc = 2'd2;
    end else if (f_to_d0 != 12'd0) begin
      row[CTX_SECTION +: 3] = f_kind == KIND_DATA ? SEC_GAP_DATA : SEC_GAP_CTRL;
      row[CTX_CRC +: 32] = 32'(f_to_d0);
      row[CTX_LEFT +: 22] = f_to_e[21:0];
      row[CTX_OFFSET +: 22] = f_kind == KIND_CTRL ? {base_now[21:9], 9'(f_hlen)} : base_now;
      row[CTX_TAG +: 11] = f_kind == KIND_CTRL ? f_pdu_count : f_tag;
      row_crc = 2'd2;
    end else begin
      row[CTX_SECTION +: 3] = f_kind == KIND_DATA ? SEC_DATA : SEC_CTRL;
      row[CTX_LEFT +: 22] = c_merge ? f_to_e[21:0] - 22'(c_merge_length) : f_to_e[21:0];
      row[CTX_TAG +: 11] = f_kind == KIND_CTRL ? f_pdu_count : f_tag;
      row[CTX_PAD +: 2] = f_pad;
    end
    // A C2HTermReq's row shows no data digest, so that a reload frames none. Its count stays
    // below 512, so bit 10 of the tag field keeps the connection's flag meanwhile.
    if (f_term && !row_header && f_kind == KIND_CTRL && !f_too_big) begin
      row[CTX_DATA_DIG] = 1'b0;
      row[CTX_TAG + 10] = f_dd;
    end
    // A merged run is written back as part of the main row.
    if (c_merge) begin
      row[RUN_START +: 16] = '0;
      row[RUN_LENGTH +: 16] = '0;
      row[RUN_CRC +: 32] = '0;
    end
    // A run segment leaves the main row's CRC as it was loaded.
    if (c_run) begin
      row[CTX_CRC +: 32] = f_row_crc;
      row_crc = 2'd2;
    end
  end

  // The row that an aborted segment found, with the control PDU that waited at its start
  // skipped. That PDU is at most 256 bytes and no run is open inside a control PDU.
  logic [191:0] restore_row;

  always_comb begin
    restore_row = '0;
    restore_row[CTX_EXPECTED +: 32] = f_seg_seq;
    restore_row[CTX_SECTION +: 3] = SEC_SKIP;
    restore_row[CTX_LEFT +: 22] = 22'(f_start_left);
    restore_row[CTX_OPEN] = f_open;
    restore_row[CTX_PROTOCOL] = f_protocol;
    restore_row[CTX_HDR_DIG] = f_hd;
    restore_row[CTX_DATA_DIG] = f_dd;
  end

  // MASKS
  function automatic logic [W-1:0] span(input logic [5:0] from, input logic [5:0] upto);
    logic [W-1:0] lanes;
    for (int lane = 0; lane < W; lane++)
      lanes[lane] = 6'(lane) >= from && 6'(lane) < upto;
    return lanes;
  endfunction

  cut_t cut;

  always_comb begin
    cut.header_check = c_header_check;
    cut.data_check = c_data_check;
    cut.header_end = c_header_ends;
    cut.pdu_end = c_pdu_ends || (c_merge && run_to_end);
    cut.kind = c_late_refuse ? KIND_SKIP : c_kind;
    cut.offset = cut_offset;
    cut.tag = f_tag;
    cut.end_offset = end_wide;
    cut.data_length = c_load || c_header_ends ? c_data_length : g_length;
    cut.header_length = f_hlen;
    cut.ring_length = 9'(end_wide);
    cut.ring_start = c_ring_start;
    cut.ring_load = c_load && (c_load_section == SEC_CTRL || c_load_section == SEC_GAP_CTRL);
    cut.ring_slot = c_load_offset[20:9];
    cut.pdu_seq = pdu_seq;
    cut.end_seq = c_merge ? cut_seq_end + 32'(c_merge_length) : cut_seq_end;
    cut.reason = c_reason;
    if (c_header_ends && c_kind == KIND_DATA && c_header_offset[31:22] != 10'd0)
      cut.reason = WHY_BOUNDS;
    cut.reserved = c_reserved && !c_late_refuse;
    cut.mode = c_late_refuse ? MODE_REFUSE : c_mode;
    cut.protocol = c_protocol;
    cut.conn = c_conn;
    cut.seg_last = c_seg_last;
    cut.load = c_load;
    // A pool refusal's record is finished here, off the cut's timing.
    cut.seg_seq = c_late_refuse && !c_late_whole ? pdu_seq : c_seg_seq;
    cut.seg_length = c_late_refuse && !c_late_whole ? 16'(c_end) - 16'(c_start) + 16'(c_pdu_count) : c_seg_length;
    cut.seg_reason = c_late_refuse ? WHY_POOL : c_seg_reason;
    cut.late_refuse = c_late_refuse;
    cut.write_back = c_write_back && !c_late_whole;
    cut.row = row;
    cut.row_crc = row_crc;
    cut.run_crc = c_run;
    cut.pool_own = c_pool_own;
    cut.pool_free = !c_pool_own;
    cut.pool_slot = c_pool_slot;
    cut.pool_held = 6'(f_hpos);
    cut.spare_ok = c_spare_ok;
    cut.spare = c_spare;
    cut.merge = c_merge;
    cut.merge_length = c_merge_length;
    cut.merge_crc = c_merge_crc;
    cut.ring_cut = 1'b0;
    // The abort record's other stage fields come from a cycle without a piece, so it sets
    // every field that acts.
    if (c_marker) begin
      cut.header_check = 1'b0;
      cut.data_check = 1'b0;
      cut.header_end = 1'b0;
      cut.pdu_end = 1'b0;
      cut.kind = KIND_SKIP;
      cut.ring_start = 1'b0;
      cut.ring_load = 1'b0;
      cut.reserved = 1'b0;
      cut.mode = MODE_DISCARD;
      cut.conn = abort_conn;
      cut.seg_last = c_restore;
      cut.load = 1'b0;
      cut.late_refuse = 1'b0;
      cut.write_back = c_restore;
      cut.row = restore_row;
      cut.row_crc = 2'd2;
      cut.run_crc = 1'b0;
      cut.pool_own = 1'b0;
      cut.pool_free = 1'b0;
      cut.merge = 1'b0;
      cut.ring_cut = c_ring_cut;
    end
  end

  logic [5:0] place_first;
  logic [5:0] place_end;

  assign place_first = c_run ? c_start : c_lane_d0;
  assign place_end = c_run ? c_run_end : c_lane_d1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      m_valid <= 1'b0;
    else if (!hold_record)
      m_valid <= c_valid;
  end

  always_ff @(posedge clk) begin
    if (!hold_record) begin
      m_data <= c_data;
      m_header_mask <= c_header_on && !c_marker ? span(c_start, c_lane_h) : '0;
      m_data_mask <= (c_data_on || c_run) && !c_marker ? span(c_run ? c_start : c_lane_d0, c_end) : '0;
      m_place_first <= place_first;
      m_place_count <= (c_place_on || c_run) && !c_marker && place_end > place_first ? place_end - place_first : 6'd0;
      m_header_select <= c_marker ? 2'd0 : c_header_select;
      m_data_select <= c_marker ? 2'd0 : c_data_select;
      m_header_crc <= c_header_crc;
      m_data_crc <= c_data_crc;
      m_cut <= cut;
      m_data_after <= f_to_d1[21:0] - (c_merge ? 22'(c_merge_length) : 22'd0);
    end
  end

  assign busy = a_valid || c_valid || m_valid || f_in_segment || pool_pending || f_ring_busy || ring_count != 2'd0 ||
                f_merge_apply || f_marker;

endmodule
