package pdu_model_pkg;

  typedef byte unsigned byte_queue_t[$];

  // EVENT TYPES AND REASONS
  localparam bit [3:0] EV_DONE       = 4'd1;
  localparam bit [3:0] EV_HDR_DIGEST = 4'd2;
  localparam bit [3:0] EV_NOT_PLACED = 4'd3;
  localparam bit [3:0] EV_ABORTED    = 4'd4;
  localparam bit [3:0] EV_CTRL       = 4'd5;
  localparam bit [3:0] EV_CLOSED     = 4'd6;

  localparam int       CTRL_CUT_BIT  = 44;     // CTRL event of a control PDU that will never complete

  localparam bit [3:0] WHY_OUT_OF_ORDER = 4'd1;
  localparam bit [3:0] WHY_OLD          = 4'd2;
  localparam bit [3:0] WHY_NO_SLOT      = 4'd3;
  localparam bit [3:0] WHY_PDU_SIZE     = 4'd4;
  localparam bit [3:0] WHY_BOUNDS       = 4'd5;
  localparam bit [3:0] WHY_RUN_SIZE     = 4'd6;
  localparam bit [3:0] WHY_TAG_MISS     = 4'd7;
  localparam bit [3:0] WHY_RING_FULL    = 4'd8;
  localparam bit [3:0] WHY_CTRL_SIZE    = 4'd9;

  // COUNTER INDEX (slice window 0x80 + 4 * index)
  localparam int CNT_DONE        = 0;
  localparam int CNT_HDR_DIGEST  = 1;
  localparam int CNT_DATA_DIGEST = 2;
  localparam int CNT_RESERVED    = 3;
  localparam int CNT_CLOSED_DROP = 4;
  localparam int CNT_NOT_PLACED  = 5;
  localparam int CNT_ABORTED     = 6;
  localparam int CNT_CTRL        = 7;

  // LIMITS
  localparam longint unsigned PDU_LIMIT    = 64'd4194304;
  localparam longint unsigned OFFSET_LIMIT = 64'd4194304;
  localparam int unsigned     RUN_LIMIT    = 65536;
  localparam int              POOL_SLOTS   = 64;
  localparam int              RING_SLOT_BYTES = 256;

  // CRC32C
  function automatic bit [31:0] crc32c_byte(bit [31:0] crc, byte unsigned value);
    bit [31:0] next;
    next = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      next = next[0] ? ((next >> 1) ^ 32'h82F63B78) : (next >> 1);
    end
    return next;
  endfunction

  class crc32c;
    static bit [31:0] table_values[256];
    static bit        table_ready = 0;

    static function void build();
      for (int i = 0; i < 256; i++) begin
        table_values[i] = crc32c_byte(32'd0, i[7:0]);
      end
      table_ready = 1;
    endfunction

    static function bit [31:0] step(bit [31:0] crc, byte unsigned value);
      if (!table_ready) build();
      return (crc >> 8) ^ table_values[(crc[7:0] ^ value)];
    endfunction

    // Digest as sent on the wire: initial all ones, final inversion
    static function bit [31:0] digest(input byte_queue_t bytes, input int first, input int count);
      bit [31:0] crc;
      crc = 32'hFFFFFFFF;
      for (int i = first; i < first + count; i++) crc = step(crc, bytes[i]);
      return ~crc;
    endfunction
  endclass

  // EVENT PACKING
  function automatic bit [127:0] event_word(bit [3:0] kind, int slice, int conn, bit digest_failed, bit [3:0] why,
                                            bit protocol, bit [10:0] tag, bit [31:0] word1, bit [31:0] word2,
                                            bit [31:0] word3);
    bit [127:0] value;
    value = '0;
    value[3:0]    = kind;
    value[6:4]    = slice[2:0];
    value[14:7]   = conn[7:0];
    value[15]     = digest_failed;
    value[19:16]  = why;
    value[20]     = protocol;
    value[31:21]  = tag;
    value[63:32]  = word1;
    value[95:64]  = word2;
    value[127:96] = word3;
    return value;
  endfunction

  function automatic string event_text(bit [127:0] value);
    return $sformatf("type %0d slice %0d conn %0d ddfail %0d why %0d proto %0d tag %0d w1 0x%08h seq 0x%08h w3 0x%08h",
                     value[3:0], value[6:4], value[14:7], value[15], value[19:16], value[20], value[31:21],
                     value[63:32], value[95:64], value[127:96]);
  endfunction

  // Expected event with the fields that the event type defines
  class expected_event;
    bit [127:0] value;
    bit [127:0] mask;
    int         slice;
    int         conn;
    bit         optional_event;
    bit         passed_over;   // a later event has already been reported as overtaking this one
    longint unsigned range_addr;  // bytes that must be written before the event leaves
    longint unsigned range_len;
    int         ring_index;    // ring entry that must be complete, or -1
    bit         has_alternative;
    bit [127:0] alternative;   // the other event that may stand for this one
    bit [127:0] alternative_mask;
    int         segment;       // segment that raised it, for its place among the slice's events
    string      note;

    function new(bit [127:0] value, bit [127:0] mask, int slice, int conn);
      this.value = value;
      this.mask = mask;
      this.slice = slice;
      this.conn = conn;
      optional_event = 0;
      passed_over = 0;
      range_addr = 0;
      range_len = 0;
      ring_index = -1;
      has_alternative = 0;
      segment = -1;
      note = "";
    endfunction

    function bit fits(bit [127:0] observed);
      return ((observed ^ value) & mask) == '0 || fits_alternative(observed);
    endfunction

    function bit fits_alternative(bit [127:0] observed);
      return has_alternative && ((observed ^ alternative) & alternative_mask) == '0;
    endfunction
  endclass

  // Contiguous run of host bytes the slice must write
  class placement;
    longint unsigned addr;
    byte_queue_t     bytes;
    int              slice;
    int              conn;
    int              ring_index;   // -1 for a data buffer
    bit              permitted;    // may be written, but is not due

    function new(longint unsigned addr, int slice, int conn, int ring_index);
      this.addr = addr;
      this.slice = slice;
      this.conn = conn;
      this.ring_index = ring_index;
      permitted = 0;
    endfunction
  endclass

  class refusal;
    int          slice;
    int          conn;
    bit [31:0]   seq;
    int unsigned len;
    int          segment;

    function new(int slice, int conn, bit [31:0] seq, int unsigned len);
      this.slice = slice;
      this.conn = conn;
      this.seq = seq;
      this.len = len;
      segment = -1;
    endfunction
  endclass

  // TAG TABLE
  class tag_entry;
    bit [63:0] addr;
    bit [31:0] len;
    bit [2:0]  slice;
    bit [7:0]  conn;
    bit        valid;
  endclass

  class tag_table;
    tag_entry entries[2048];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (entries[i]) entries[i] = new();
    endfunction

    function void write(int index, bit [63:0] addr, bit [31:0] len, int slice, int conn, bit valid);
      tag_entry entry;
      entry = new();
      entry.addr = addr;
      entry.len = len;
      entry.slice = slice[2:0];
      entry.conn = conn[7:0];
      entry.valid = valid;
      entries[index] = entry;
    endfunction

    function bit hit(int index, int slice, int conn);
      tag_entry entry;
      entry = entries[index];
      return entry.valid && entry.slice == slice[2:0] && entry.conn == conn[7:0];
    endfunction
  endclass

  // CONNECTION CONTEXT
  typedef enum int {
    SEC_HEADER,
    SEC_PAD,
    SEC_DATA,
    SEC_DATA_PAD,
    SEC_DATA_DIGEST,
    SEC_SKIP
  } section_t;

  typedef enum int {
    KIND_DATA,
    KIND_CTRL,
    KIND_RESERVED,
    KIND_OVERSIZE
  } pdu_kind_t;

  class connection;
    bit              open;
    bit              protocol;
    bit              header_digest;
    bit              data_digest;
    bit [31:0]       expected;
    section_t        section;
    byte_queue_t     header;
    int              header_total;     // header and its digest, -1 while unknown
    bit              unframed;         // length fields cannot frame the PDU, skipped once the digest passes
    longint unsigned unframed_total;
    int              header_bytes;     // header without digest
    longint unsigned left;             // bytes left in the section
    bit [31:0]       pdu_seq;
    bit [31:0]       crc;
    pdu_kind_t       kind;
    bit              placing;
    bit [10:0]       tag;
    bit [63:0]       base;
    longint unsigned base_from;        // data bytes passed before the current entry was looked up
    bit [31:0]       data_offset;
    longint unsigned data_len;
    longint unsigned passed;
    longint unsigned pad_len;
    longint unsigned data_pad_len;
    bit              has_digest;
    bit [3:0]        deferred_why;     // found with the lookup, reported at the first data byte
    int              ring_index;       // ring entry of the control PDU in progress
    int              ring_count;       // bytes of it written so far
    bit              pool_held;
    bit [31:0]       run_start;
    int unsigned     run_len;
    byte_queue_t     run_bytes;

    function new();
      reset(0, 0, 0, 0);
      open = 0;
    endfunction

    function void reset(bit [31:0] seq, bit protocol, bit header_digest, bit data_digest);
      open = 1;
      this.protocol = protocol;
      this.header_digest = header_digest;
      this.data_digest = data_digest;
      expected = seq;
      start_pdu();
      pool_held = 0;
      run_start = 0;
      run_len = 0;
      run_bytes.delete();
    endfunction

    function void start_pdu();
      section = SEC_HEADER;
      header.delete();
      header_total = -1;
      unframed = 0;
      unframed_total = 0;
      header_bytes = 0;
      left = 0;
      pdu_seq = expected;
      crc = 32'hFFFFFFFF;
      kind = KIND_RESERVED;
      placing = 0;
      tag = 0;
      base = 0;
      base_from = 0;
      data_offset = 0;
      data_len = 0;
      passed = 0;
      pad_len = 0;
      data_pad_len = 0;
      has_digest = 0;
      deferred_why = 0;
      ring_index = 0;
      ring_count = 0;
    endfunction

    function connection copy();
      connection other;
      other = new();
      other.open = open;
      other.protocol = protocol;
      other.header_digest = header_digest;
      other.data_digest = data_digest;
      other.expected = expected;
      other.section = section;
      other.header = header;
      other.header_total = header_total;
      other.unframed = unframed;
      other.unframed_total = unframed_total;
      other.header_bytes = header_bytes;
      other.left = left;
      other.pdu_seq = pdu_seq;
      other.crc = crc;
      other.kind = kind;
      other.placing = placing;
      other.tag = tag;
      other.base = base;
      other.base_from = base_from;
      other.data_offset = data_offset;
      other.data_len = data_len;
      other.passed = passed;
      other.pad_len = pad_len;
      other.data_pad_len = data_pad_len;
      other.has_digest = has_digest;
      other.deferred_why = deferred_why;
      other.ring_index = ring_index;
      other.ring_count = ring_count;
      other.pool_held = pool_held;
      other.run_start = run_start;
      other.run_len = run_len;
      other.run_bytes = run_bytes;
      return other;
    endfunction

    // MAIN ROW FIELDS
    // A PDU that is not placed skips to its end whatever section the framer still tracks for its digest.
    function bit [2:0] row_section();
      if (section == SEC_HEADER) return 3'd0;
      if (section == SEC_SKIP || !placing) return 3'd5;
      if (section == SEC_PAD) return kind == KIND_CTRL ? 3'd3 : 3'd1;
      return kind == KIND_CTRL ? 3'd4 : 3'd2;
    endfunction

    // bytes left to the end of the PDU
    function longint unsigned row_left();
      longint unsigned digest;
      digest = has_digest ? 4 : 0;
      case (section)
        SEC_HEADER:   return 0;
        SEC_PAD:      return left + data_len + data_pad_len + digest;
        SEC_DATA:     return left + data_pad_len + digest;
        SEC_DATA_PAD: return left + digest;
        default:      return left;
      endcase
    endfunction
  endclass

  // Control header that took a ring slot, where the slice may refuse it for a full ring instead. The results of
  // the segment before the PDU are counted, so that the rest can be withdrawn.
  class ring_mark;
    bit [31:0]   pdu_seq;
    int          ring_index;
    bit          first_in_segment;   // no byte of another PDU before it in the segment
    bit [255:0]  waiting;            // other connections whose control PDU holds a slot and waits for a segment
    int          events_before;
    int          placements_before;
    int unsigned counts_before[8];
  endclass

  // Results of one segment, kept apart until the segment is known not to be refused
  class segment_result;
    expected_event events[$];
    placement      placements[$];
    int unsigned   counts[8];
    int            ring_entries;
    ring_mark      marks[$];
  endclass

  // SLICE MODEL
  class slice_model;
    int              index;
    tag_table        tags;
    connection       conns[256];
    int              pool_used;
    int unsigned     counts[8];
    int unsigned     ring_prod;
    bit [63:0]       ring_base;
    int              ring_log2;

    expected_event   events[$];
    placement        placements[$];
    refusal          refusals[$];

    // last segment processed in order, and its connection before it (never changed afterwards)
    segment_result   last_result;
    connection       last_before;

    // working state of the segment in progress
    local connection     work;
    local segment_result result;
    local int            work_conn;
    local bit [31:0]     segment_seq;

    function new(int index, tag_table tags);
      this.index = index;
      this.tags = tags;
      foreach (conns[i]) conns[i] = new();
      core_reset();
    endfunction

    function void core_reset();
      foreach (conns[i]) conns[i] = new();
      pool_used = 0;
      foreach (counts[i]) counts[i] = 0;
      ring_prod = 0;
      ring_base = 0;
      ring_log2 = 1;
    endfunction

    function void set_ring(bit [63:0] base, int log2);
      ring_base = base;
      ring_log2 = log2;
    endfunction

    // HOST COMMANDS
    // A close or an open of a connection whose control PDU waits for its next segment cuts that PDU.
    function void open(int conn, bit [31:0] seq, bit protocol, bit header_digest, bit data_digest);
      if (control_waiting(conns[conn])) cut_control(conn, conns[conn].ring_index, conns[conn].protocol);
      if (conns[conn].pool_held) pool_used--;
      conns[conn].reset(seq, protocol, header_digest, data_digest);
    endfunction

    function void close(int conn);
      expected_event entry;
      bit [127:0]    word;
      if (control_waiting(conns[conn])) cut_control(conn, conns[conn].ring_index, conns[conn].protocol);
      if (conns[conn].pool_held) pool_used--;
      conns[conn].pool_held = 0;
      conns[conn].open = 0;
      word = event_word(EV_CLOSED, index, conn, 0, 0, 0, 0, 0, 0, 0);
      entry = new(word, '1, index, conn);
      entry.note = "close";
      events.push_back(entry);
    endfunction

    // CUT CONTROL PDUS
    // A control PDU that holds a ring slot and will never complete gives the slot back with a CTRL event that
    // carries the cut flag, the slot, the connection and the protocol, and nothing else. CNT_CTRL does not count it.
    // The word is built before the constructor, because Verilator passes a function call there as 0.
    function void cut_control(int conn, int ring_index, bit protocol);
      expected_event entry;
      bit [31:0]     place;
      bit [127:0]    word;
      place = '0;
      place[11:0] = 12'(ring_index % (1 << ring_log2));
      place[CTRL_CUT_BIT - 32] = 1'b1;
      word = event_word(EV_CTRL, index, conn, 0, 0, protocol, 0, place, 0, 0);
      entry = new(word, '1, index, conn);
      entry.ring_index = ring_index;
      entry.note = "cut control PDU";
      events.push_back(entry);
    endfunction

    // An rx reset that aborts the segment which completed the connection's waiting control PDU writes the
    // context from before that segment back, except that the rest of the PDU is skipped
    function void skip_completed(int conn, connection start);
      connection state;
      state = start.copy();
      state.left = start.row_left();
      state.section = SEC_SKIP;
      state.placing = 0;
      restore(conn, state);
    endfunction

    // SEGMENT
    // Returns 1 when the segment or its tail is refused and must be delivered again. A segment that leaves the
    // FIFO head while the segment ahead of it on its connection is still in flight finds no spare slot whatever
    // the pool holds, which only the caller knows (no_spare).
    function bit segment(int conn, bit [31:0] seq, input byte_queue_t data, input bit no_spare = 0);
      connection   state;
      int signed   offset;
      int signed   run_offset;
      int unsigned len;
      bit          needs_slot;
      bit          short_of_slot;
      bit [31:0]   tail_seq;

      state = conns[conn];
      len = data.size();
      last_result = null;
      last_before = null;
      if (!state.open) begin
        counts[CNT_CLOSED_DROP]++;
        return 0;
      end

      offset = int'(seq - state.expected);
      run_offset = int'(state.run_start - state.expected);

      // in order without a slot and without a spare: a header held from a segment still in flight is refused whole
      short_of_slot = offset == 0 && (no_spare || (!state.pool_held && pool_used >= POOL_SLOTS));
      if (short_of_slot && state.section == SEC_HEADER && state.header.size() > 0) begin
        refuse(conn, state.protocol, seq, len, WHY_NO_SLOT);
        return 1;
      end

      // old or overlapping bytes
      if (offset < 0 || (state.run_len > 0 && offset < run_offset + int'(state.run_len) && offset + int'(len) > run_offset)) begin
        not_placed_segment(conn, state.protocol, seq, len, WHY_OLD);
        // an in-order segment learns only at its last beat that it reaches into the run
        if (offset == 0 && placing_data(state)) permit_early(conn, seq, data, run_offset);
        return 0;
      end

      // out of order
      if (offset > 0) begin
        bit eligible;
        eligible = state.section == SEC_DATA && state.kind == KIND_DATA && state.placing &&
                 longint'(offset) + len <= state.left;
        if (state.run_len > 0) eligible = eligible && offset == run_offset + int'(state.run_len);
        else eligible = eligible && offset < RUN_LIMIT;
        if (!eligible) begin
          refuse(conn, state.protocol, seq, len, WHY_OUT_OF_ORDER);
          if (run_start_fits(state, offset, run_offset)) permit_early(conn, seq, data, state.left - longint'(offset));
          return 1;
        end
        if (state.run_len + len >= RUN_LIMIT) begin
          refuse(conn, state.protocol, seq, len, WHY_RUN_SIZE);
          return 1;
        end
        run_segment(conn, seq, data);
        return 0;
      end

      work = state.copy();
      work_conn = conn;
      segment_seq = seq;
      result = new();
      lookup_again();
      for (int i = 0; i < data.size() && work.open; i++) take_byte(data[i], 0);
      if (work.open && work.section == SEC_HEADER && work.unframed && work.header.size() > 63) skip_held();
      if (work.open && work.run_len > 0 && work.expected == work.run_start) merge_run();

      needs_slot = work.open && work.section == SEC_HEADER && work.header.size() > 0;

      // A header left unfinished without a slot is refused from its first byte, and the context is written back
      // there. When the header began at the segment's first byte, nothing of the segment is taken.
      tail_seq = seq + len;
      if (short_of_slot && needs_slot) begin
        if (work.pdu_seq == seq) begin
          refuse(conn, state.protocol, seq, len, WHY_NO_SLOT);
          return 1;
        end
        tail_seq = work.pdu_seq;
        work.expected = work.pdu_seq;
        work.start_pdu();
        needs_slot = 0;
      end

      if (state.pool_held && !needs_slot) pool_used--;
      if (!state.pool_held && needs_slot) pool_used++;
      work.pool_held = needs_slot;
      conns[conn] = work;
      commit();
      last_result = result;
      last_before = state;
      if (tail_seq != seq + len) begin
        refuse(conn, state.protocol, tail_seq, seq + len - tail_seq, WHY_NO_SLOT);
        return 1;
      end
      return 0;
    endfunction

    // FULL-RING REFUSALS
    function bit control_waiting(connection state);
      return state.open && state.kind == KIND_CTRL && state.placing && state.section != SEC_HEADER &&
             state.section != SEC_SKIP;
    endfunction

    // The connection goes back to a state kept from before a refusal
    function void restore(int conn, connection state);
      if (conns[conn].pool_held && !state.pool_held) pool_used--;
      if (!conns[conn].pool_held && state.pool_held) pool_used++;
      conns[conn] = state.copy();
    endfunction

    // Connection at the start of the PDU at seq, with the settings of the given state
    function connection pdu_start(connection state, bit [31:0] seq);
      connection other;
      other = state.copy();
      other.expected = seq;
      other.start_pdu();
      other.pool_held = 0;
      other.run_start = 0;
      other.run_len = 0;
      other.run_bytes.delete();
      return other;
    endfunction

    // A ring entry that was never taken: every later entry moves down one slot
    function void ring_cancel(int ring_index);
      ring_prod--;
      foreach (conns[i]) if (conns[i].ring_index > ring_index) conns[i].ring_index--;
    endfunction

    // SEGMENT OUTCOMES
    local function void not_placed_segment(int conn, bit protocol, bit [31:0] seq, int unsigned len, bit [3:0] why);
      expected_event entry;
      bit [127:0]    word;
      word = event_word(EV_NOT_PLACED, index, conn, 0, why, protocol, 0, len, seq, 0);
      entry = new(word, '1, index, conn);
      entry.note = $sformatf("segment not placed, reason %0d", why);
      events.push_back(entry);
      counts[CNT_NOT_PLACED]++;
    endfunction

    local function void refuse(int conn, bit protocol, bit [31:0] seq, int unsigned len, bit [3:0] why);
      refusal entry;
      not_placed_segment(conn, protocol, seq, len, why);
      entry = new(index, conn, seq, len);
      refusals.push_back(entry);
    endfunction

    // A run segment looks its tag up again. A miss there is not modeled, and no test makes one.
    local function void run_segment(int conn, bit [31:0] seq, input byte_queue_t data);
      connection state;
      placement  chunk;
      longint unsigned index_in_data;
      state = conns[conn];
      if (state.run_len == 0) state.run_start = seq;
      if (tags.hit(state.tag, index, conn) && tags.entries[state.tag].addr != state.base) begin
        state.base_from = state.passed;
        state.base = tags.entries[state.tag].addr;
      end
      index_in_data = state.passed + longint'(int'(seq - state.expected));
      chunk = new(state.base + state.data_offset + index_in_data, index, conn, -1);
      foreach (data[i]) begin
        chunk.bytes.push_back(data[i]);
        state.run_bytes.push_back(data[i]);
      end
      state.run_len += data.size();
      placements.push_back(chunk);
    endfunction

    local function bit placing_data(connection state);
      return state.section == SEC_DATA && state.kind == KIND_DATA && state.placing;
    endfunction

    // The length is known only at the last beat, so a run segment that starts inside the data section
    // and ends past it can have its leading bytes written before it is refused.
    local function bit run_start_fits(connection state, int signed offset, int signed run_offset);
      bit fits;
      fits = placing_data(state) && longint'(offset) < state.left;
      if (state.run_len > 0) return fits && offset == run_offset + int'(state.run_len);
      return fits && offset < RUN_LIMIT;
    endfunction

    // The first bytes of a segment that is not taken may be written, never required. They go where the
    // segment's own lookup puts them, so nothing is permitted when that lookup misses.
    local function void permit_early(int conn, bit [31:0] seq, input byte_queue_t data, longint unsigned count);
      connection state;
      tag_entry  entry;
      placement  chunk;
      state = conns[conn];
      entry = tags.entries[state.tag];
      if (!tags.hit(state.tag, index, conn) || longint'(state.data_offset) + state.data_len > entry.len) return;
      chunk = new(entry.addr + state.data_offset + state.passed + longint'(int'(seq - state.expected)), index, conn, -1);
      chunk.permitted = 1;
      for (longint unsigned i = 0; i < count && i < data.size(); i++) chunk.bytes.push_back(data[i]);
      placements.push_back(chunk);
    endfunction

    // A segment that continues a data PDU looks its tag up again
    local function void lookup_again();
      tag_entry entry;
      bit [3:0] why;
      if (work.kind != KIND_DATA || !work.placing) return;
      if (work.section != SEC_PAD && work.section != SEC_DATA) return;
      entry = tags.entries[work.tag];
      why = 0;
      if (!tags.hit(work.tag, index, work_conn)) why = WHY_TAG_MISS;
      else if (longint'(work.data_offset) + work.data_len > entry.len) why = WHY_BOUNDS;
      if (why == 0) begin
        // a host write can move the buffer of a PDU in progress, and the rest then goes to the new one
        if (entry.addr != work.base) work.base_from = work.passed;
        work.base = entry.addr;
        return;
      end
      work.placing = 0;
      if (work.passed == 0) work.deferred_why = why;
      else pdu_not_placed(why, 1);
    endfunction

    // In-order bytes of the run pass through the framer again without placement
    local function void merge_run();
      byte_queue_t run;
      run = work.run_bytes;
      work.run_bytes.delete();
      work.run_len = 0;
      foreach (run[i]) take_byte(run[i], 1);
    endfunction

    local function void commit();
      foreach (result.events[i]) events.push_back(result.events[i]);
      foreach (result.placements[i]) placements.push_back(result.placements[i]);
      foreach (counts[i]) counts[i] += result.counts[i];
      ring_prod += result.ring_entries;
    endfunction

    // FRAMER
    local function void take_byte(byte unsigned value, bit replay);
      work.expected++;
      case (work.section)
        SEC_HEADER: begin
          work.header.push_back(value);
          if (work.header_total < 0) size_header();
          if (work.header_total > 0 && work.header.size() == work.header_total) decode_header();
        end
        SEC_PAD: begin
          work.left--;
          if (work.left == 0) enter_data();
        end
        SEC_DATA: begin
          if (work.passed == 0 && work.deferred_why != 0) begin
            pdu_not_placed(work.deferred_why, 1);
            work.deferred_why = 0;
          end
          work.crc = crc32c::step(work.crc, value);
          if (!replay) place_byte(value);
          work.passed++;
          work.left--;
          if (work.left == 0) leave_data();
        end
        SEC_DATA_PAD: begin
          work.crc = crc32c::step(work.crc, value);
          work.left--;
          if (work.left == 0) leave_data_pad();
        end
        SEC_DATA_DIGEST: begin
          work.crc = crc32c::step(work.crc, value);
          work.left--;
          if (work.left == 0) finish_pdu(work.crc != 32'hB798B438);
        end
        SEC_SKIP: begin
          work.left--;
          if (work.left == 0) work.start_pdu();
        end
        default: ;
      endcase
    endfunction

    // The length fields are in the first 8 bytes. A header that they cannot frame is skipped as reserved, at once
    // when the header digest is off or HLEN is below 8, and otherwise after its digest has passed. C2HTermReq has
    // no digests, and its data follows the header.
    local function void size_header();
      int              digest;
      longint unsigned total;
      if (work.header.size() < 8) return;
      digest = work.header_digest ? 4 : 0;
      if (!work.protocol) begin
        int        header_len;
        int        pdo;
        bit [31:0] plen;
        bit        term;
        header_len = work.header[2];
        pdo = work.header[3];
        plen = header_le(4);
        term = work.header[0] == 8'h03;
        if (term) digest = 0;
        total = plen;
        if (header_len < 8 || header_len > 60 || plen < header_len + digest ||
            (!term && plen > header_len + digest &&
             (pdo < header_len + digest || pdo + (work.data_digest ? 4 : 0) >= plen))) begin
          if (header_len < 8 || digest == 0) begin
            skip_unframed(total);
            return;
          end
          work.unframed = 1;
          work.unframed_total = total;
        end
        work.header_bytes = header_len;
      end else begin
        longint unsigned data_len;
        data_len = {work.header[5], work.header[6], work.header[7]};
        if (work.header[4] > 2) begin
          total = 48 + 4 * work.header[4] + digest + data_len + (4 - data_len % 4) % 4 +
                  (work.data_digest && data_len > 0 ? 4 : 0);
          if (digest == 0) begin
            skip_unframed(total);
            return;
          end
          work.unframed = 1;
          work.unframed_total = total;
        end
        work.header_bytes = 48 + 4 * work.header[4];
      end
      work.header_total = work.header_bytes + digest;
      if (work.header.size() == work.header_total) decode_header();
    endfunction

    local function void skip_unframed(longint unsigned total);
      work.kind = KIND_RESERVED;
      result.counts[CNT_RESERVED]++;
      work.header.delete();
      work.left = total > 8 ? total - 8 : 0;
      work.section = SEC_SKIP;
      if (work.left == 0) work.start_pdu();
    endfunction

    // A pool slot counts at most 63 held bytes, so a longer header that a segment leaves unfinished is skipped
    // from there without its digest check
    local function void skip_held();
      longint unsigned total;
      total = work.unframed_total > longint'(work.header_total) ? work.unframed_total : longint'(work.header_total);
      work.kind = KIND_RESERVED;
      result.counts[CNT_RESERVED]++;
      work.left = total - longint'(work.header.size());
      work.header.delete();
      work.section = SEC_SKIP;
      if (work.left == 0) work.start_pdu();
    endfunction

    local function bit [31:0] header_le(int at);
      return {work.header[at+3], work.header[at+2], work.header[at+1], work.header[at]};
    endfunction

    local function bit [31:0] header_be(int at);
      return {work.header[at], work.header[at+1], work.header[at+2], work.header[at+3]};
    endfunction

    local function void decode_header();
      longint unsigned total;
      bit [7:0]        code;
      bit              data_pdu;
      bit              ctrl_pdu;
      bit [31:0]       stored;
      bit [31:0]       computed;

      // header digest
      if (work.header_total > work.header_bytes) begin
        stored = header_le(work.header_bytes);
        computed = crc32c::digest(work.header, 0, work.header_bytes);
        if (stored != computed) begin
          expected_event entry;
          bit [127:0]    word;
          word = event_word(EV_HDR_DIGEST, index, work_conn, 0, 0, work.protocol, 0, 0, work.pdu_seq, 0);
          entry = new(word, '1, index, work_conn);
          entry.note = "header digest";
          result.events.push_back(entry);
          result.counts[CNT_HDR_DIGEST]++;
          work.open = 0;
          work.header.delete();
          return;
        end
      end
      if (work.unframed) begin
        work.kind = KIND_RESERVED;
        result.counts[CNT_RESERVED]++;
        work.header.delete();
        work.left = work.unframed_total > longint'(work.header_total) ? work.unframed_total - longint'(work.header_total) : 0;
        work.section = SEC_SKIP;
        if (work.left == 0) work.start_pdu();
        return;
      end

      // fields
      code = work.header[0];
      if (!work.protocol) begin
        bit [31:0] plen;
        plen = header_le(4);
        data_pdu = code == 8'h07 && work.header_bytes == 24;
        ctrl_pdu = (code == 8'h03 || code == 8'h05 || code == 8'h09) && work.header_bytes == 24;
        total = plen;
        if (code == 8'h03) begin
          work.pad_len = 0;
          work.has_digest = 0;
          work.data_len = plen > work.header_total ? longint'(plen) - longint'(work.header_total) : 0;
        end else if (plen > work.header_total) begin
          work.pad_len = longint'(work.header[3]) - work.header_total;
          work.has_digest = work.data_digest;
          work.data_len = longint'(plen) - work.header[3] - (work.data_digest ? 4 : 0);
        end
        work.data_pad_len = 0;
        work.tag = {work.header[9], work.header[8]};
        work.data_offset = header_le(12);
      end else begin
        bit [23:0] segment_length;
        code = code & 8'h3F;
        segment_length = {work.header[5], work.header[6], work.header[7]};
        data_pdu = code == 8'h25;
        ctrl_pdu = code inside {8'h20, 8'h21, 8'h22, 8'h24, 8'h26, 8'h31, 8'h32, 8'h3F};
        work.pad_len = 0;
        work.data_len = segment_length;
        work.data_pad_len = (4 - segment_length % 4) % 4;
        work.has_digest = work.data_digest && segment_length > 0;
        total = work.header_total + work.data_len + work.data_pad_len + (work.has_digest ? 4 : 0);
        work.tag = header_be(16);
        work.data_offset = header_be(40);
      end

      // classification
      if (data_pdu && total >= PDU_LIMIT) begin
        work.kind = KIND_OVERSIZE;
        pdu_not_placed(WHY_PDU_SIZE, 1);
      end else if (data_pdu && longint'(work.data_offset) + work.data_len > OFFSET_LIMIT) begin
        work.kind = KIND_OVERSIZE;
        pdu_not_placed(WHY_BOUNDS, 1);
      end else if (data_pdu) begin
        tag_entry entry;
        work.kind = KIND_DATA;
        entry = tags.entries[work.tag];
        if (!tags.hit(work.tag, index, work_conn)) begin
          work.deferred_why = WHY_TAG_MISS;
        end else if (longint'(work.data_offset) + work.data_len > entry.len) begin
          work.deferred_why = WHY_BOUNDS;
        end else begin
          work.placing = 1;
          work.base = entry.addr;
        end
      end else if (ctrl_pdu) begin
        work.kind = KIND_CTRL;
        if (total > RING_SLOT_BYTES) begin
          pdu_not_placed(WHY_CTRL_SIZE, 0);
        end else begin
          ring_mark mark;
          mark = new();
          mark.pdu_seq = work.pdu_seq;
          mark.ring_index = ring_prod + result.ring_entries;
          mark.first_in_segment = int'(work.pdu_seq - segment_seq) <= 0;
          mark.waiting = '0;
          foreach (conns[c]) if (c != work_conn && control_waiting(conns[c])) mark.waiting[c] = 1;
          mark.events_before = result.events.size();
          mark.placements_before = result.placements.size();
          mark.counts_before = result.counts;
          result.marks.push_back(mark);

          // the ring slot is taken with the PDU's first write, which is its header
          work.placing = 1;
          work.ring_index = ring_prod + result.ring_entries;
          result.ring_entries++;
          for (int i = 0; i < work.header_bytes; i++) place_ring_byte(work.header[i]);
        end
      end else begin
        work.kind = KIND_RESERVED;
        result.counts[CNT_RESERVED]++;
      end

      // next section
      work.header.delete();
      if (work.kind == KIND_RESERVED || work.kind == KIND_OVERSIZE) begin
        work.left = total - work.header_total;
        work.section = SEC_SKIP;
        if (work.left == 0) work.start_pdu();
      end else if (work.pad_len > 0) begin
        work.left = work.pad_len;
        work.section = SEC_PAD;
      end else begin
        enter_data();
      end
    endfunction

    local function void enter_data();
      work.crc = 32'hFFFFFFFF;
      if (work.data_len > 0) begin
        work.left = work.data_len;
        work.section = SEC_DATA;
      end else begin
        leave_data();
      end
    endfunction

    local function void leave_data();
      if (work.data_pad_len > 0) begin
        work.left = work.data_pad_len;
        work.section = SEC_DATA_PAD;
      end else begin
        leave_data_pad();
      end
    endfunction

    local function void leave_data_pad();
      if (work.has_digest) begin
        work.left = 4;
        work.section = SEC_DATA_DIGEST;
      end else begin
        finish_pdu(0);
      end
    endfunction

    local function void place_byte(byte unsigned value);
      placement chunk;
      longint unsigned addr;
      if (!work.placing) return;
      if (work.kind == KIND_CTRL) begin
        place_ring_byte(value);
        return;
      end
      addr = work.base + work.data_offset + work.passed;
      if (result.placements.size() > 0) begin
        chunk = result.placements[$];
        if (chunk.ring_index < 0 && chunk.addr + chunk.bytes.size() == addr) begin
          chunk.bytes.push_back(value);
          return;
        end
      end
      chunk = new(addr, index, work_conn, -1);
      chunk.bytes.push_back(value);
      result.placements.push_back(chunk);
    endfunction

    local function void place_ring_byte(byte unsigned value);
      placement        chunk;
      longint unsigned addr;
      addr = ring_base + (work.ring_index % (1 << ring_log2)) * RING_SLOT_BYTES + work.ring_count;
      work.ring_count++;
      if (result.placements.size() > 0) begin
        chunk = result.placements[$];
        if (chunk.ring_index == work.ring_index && chunk.addr + chunk.bytes.size() == addr) begin
          chunk.bytes.push_back(value);
          return;
        end
      end
      chunk = new(addr, index, work_conn, work.ring_index);
      chunk.bytes.push_back(value);
      result.placements.push_back(chunk);
    endfunction

    local function void pdu_not_placed(bit [3:0] why, bit with_tag);
      expected_event entry;
      bit [127:0]    word;
      word = event_word(EV_NOT_PLACED, index, work_conn, 0, why, work.protocol, with_tag ? work.tag : 11'd0,
                        32'(work.data_len), segment_seq, 0);
      entry = new(word, '1, index, work_conn);
      if (!with_tag) entry.mask[31:21] = '0;
      entry.note = $sformatf("PDU not placed, reason %0d", why);
      result.events.push_back(entry);
      result.counts[CNT_NOT_PLACED]++;
    endfunction

    local function void finish_pdu(bit digest_failed);
      expected_event entry;
      bit [127:0]    word;
      bit [127:0] mask;
      if (digest_failed && work.placing) result.counts[CNT_DATA_DIGEST]++;
      if (work.kind == KIND_DATA && work.placing) begin
        mask = '1;
        mask[31:21] = '1;
        word = event_word(EV_DONE, index, work_conn, digest_failed, 0, work.protocol, work.tag, 0, work.expected,
                          work.data_offset + 32'(work.data_len));
        entry = new(word, mask, index, work_conn);
        entry.range_addr = work.base + work.data_offset + work.base_from;
        entry.range_len = work.data_len - work.base_from;
        // a fence that drops the tag answer turns the rest of the PDU into a tag miss
        entry.alternative = event_word(EV_NOT_PLACED, index, work_conn, 0, WHY_TAG_MISS, work.protocol, work.tag,
                                       32'(work.data_len), 0, 0);
        entry.alternative_mask = '1;
        entry.alternative_mask[95:64] = '0;
        entry.note = "data PDU done";
        result.events.push_back(entry);
        result.counts[CNT_DONE]++;
      end else if (work.kind == KIND_CTRL && work.placing) begin
        int slot;
        slot = work.ring_index % (1 << ring_log2);
        mask = '1;
        word = event_word(EV_CTRL, index, work_conn, digest_failed, 0, work.protocol, 0,
                          {4'd0, 12'(work.ring_count), 4'd0, 12'(slot)}, work.pdu_seq, 0);
        entry = new(word, mask, index, work_conn);
        entry.ring_index = work.ring_index;
        entry.note = "control PDU";
        result.events.push_back(entry);
        result.counts[CNT_CTRL]++;
      end
      work.start_pdu();
    endfunction
  endclass

endpackage
