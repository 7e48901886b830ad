package pdu_tb_pkg;
  import pdu_model_pkg::*;

  // RANDOM NUMBERS
  // Own generator, so that every simulator and every start state gives the same stimulus.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function bit [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned next();
      bit [63:0] value;
      value = next64();
      return value[47:16];
    endfunction

    // uniform in low..high
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function byte unsigned data_byte();
      bit [63:0] value;
      value = next64();
      return value[31:24];
    endfunction
  endclass

  // PDU BUILDERS
  class pdu_builder;
    static function void put_le32(ref byte_queue_t bytes, input int at, input bit [31:0] value);
      for (int i = 0; i < 4; i++) bytes[at + i] = value[8*i +: 8];
    endfunction

    static function void put_be32(ref byte_queue_t bytes, input int at, input bit [31:0] value);
      for (int i = 0; i < 4; i++) bytes[at + i] = value[8*(3-i) +: 8];
    endfunction

    static function void append_digest(ref byte_queue_t bytes, input int first, input int count, input bit corrupt);
      bit [31:0] value;
      value = crc32c::digest(bytes, first, count);
      if (corrupt) value ^= 32'h00010000;
      for (int i = 0; i < 4; i++) bytes.push_back(value[8*i +: 8]);
    endfunction

    static function byte_queue_t fill(random_source random, int count);
      byte_queue_t bytes;
      for (int i = 0; i < count; i++) bytes.push_back(random.data_byte());
      return bytes;
    endfunction

    // NVMe/TCP PDU: common header, specific header bytes, optional padding before the data
    static function byte_queue_t nvme(random_source random, bit [7:0] pdu_type, int header_len, bit header_digest,
                                      bit data_digest, input byte_queue_t data, input int pad,
                                      input bit [15:0] cccid, input bit [31:0] data_offset,
                                      input bit bad_header_digest, input bit bad_data_digest);
      byte_queue_t bytes;
      int          pdo;
      bit [31:0]   plen;
      int          covered;
      covered = header_len;
      for (int i = 0; i < header_len; i++) bytes.push_back(random.data_byte());
      bytes[0] = pdu_type;
      bytes[2] = header_len[7:0];
      if (data.size() > 0) begin
        pdo = header_len + (header_digest ? 4 : 0) + pad;
        plen = pdo + data.size() + (data_digest ? 4 : 0);
      end else begin
        pdo = 0;
        plen = header_len + (header_digest ? 4 : 0);
      end
      bytes[3] = pdo[7:0];
      if (header_len >= 8) put_le32(bytes, 4, plen);
      if (header_len >= 24) begin
        bytes[8] = cccid[7:0];
        bytes[9] = cccid[15:8];
        put_le32(bytes, 12, data_offset);
        put_le32(bytes, 16, data.size());
      end
      if (header_digest) append_digest(bytes, 0, covered, bad_header_digest);
      if (data.size() > 0) begin
        int data_start;
        for (int i = 0; i < pad; i++) bytes.push_back(random.data_byte());
        data_start = bytes.size();
        foreach (data[i]) bytes.push_back(data[i]);
        if (data_digest) append_digest(bytes, data_start, data.size(), bad_data_digest);
      end
      return bytes;
    endfunction

    // NVMe/TCP header alone, with any length fields
    static function byte_queue_t nvme_header(random_source random, bit [7:0] pdu_type, bit [7:0] pdo,
                                             bit [31:0] plen, bit [15:0] cccid, bit [31:0] data_offset,
                                             bit [31:0] data_length, bit header_digest);
      byte_queue_t bytes;
      bytes = fill(random, 24);
      bytes[0] = pdu_type;
      bytes[2] = 8'd24;
      bytes[3] = pdo;
      put_le32(bytes, 4, plen);
      bytes[8] = cccid[7:0];
      bytes[9] = cccid[15:8];
      put_le32(bytes, 12, data_offset);
      put_le32(bytes, 16, data_length);
      if (header_digest) append_digest(bytes, 0, 24, 0);
      return bytes;
    endfunction

    // iSCSI PDU: basic header segment, additional header words, data with padding
    static function byte_queue_t iscsi(random_source random, bit [7:0] opcode, int ahs_words, bit header_digest,
                                       bit data_digest, input byte_queue_t data, input bit [31:0] itt,
                                       input bit [31:0] buffer_offset, input bit bad_header_digest,
                                       input bit bad_data_digest);
      byte_queue_t bytes;
      int          header_len;
      int          pad;
      int          data_start;
      header_len = 48 + 4 * ahs_words;
      for (int i = 0; i < header_len; i++) bytes.push_back(random.data_byte());
      bytes[0] = opcode;
      bytes[4] = ahs_words[7:0];
      bytes[5] = data.size() >> 16;
      bytes[6] = data.size() >> 8;
      bytes[7] = data.size();
      put_be32(bytes, 16, itt);
      put_be32(bytes, 40, buffer_offset);
      if (header_digest) append_digest(bytes, 0, header_len, bad_header_digest);
      data_start = bytes.size();
      foreach (data[i]) bytes.push_back(data[i]);
      pad = (4 - data.size() % 4) % 4;
      for (int i = 0; i < pad; i++) bytes.push_back(8'h00);
      if (data_digest && data.size() > 0) append_digest(bytes, data_start, data.size() + pad, bad_data_digest);
      return bytes;
    endfunction

    // C2HTermReq as the NVMe/TCP transport sends it: PDO 0, the error data right after the header and no
    // digest, whatever digests the connection negotiated
    static function byte_queue_t nvme_term_req(random_source random, input byte_queue_t data);
      byte_queue_t bytes;
      bytes = fill(random, 24);
      bytes[0] = 8'h03;
      bytes[1] = 8'h00;
      bytes[2] = 8'd24;
      bytes[3] = 8'd0;
      put_le32(bytes, 4, 24 + data.size());
      foreach (data[i]) bytes.push_back(data[i]);
      return bytes;
    endfunction
  endclass

  // Connection settings and the host buffers that its commands use
  class connection_setup;
    int        slice;
    int        conn;
    bit        protocol;
    bit        header_digest;
    bit        data_digest;
    bit [31:0] initial_seq;
  endclass

  // One TCP segment on its way to an rx port
  class segment_item;
    int          slice;
    int          conn;
    bit [31:0]   seq;
    byte_queue_t bytes;
    int          stream_offset;   // position in the connection's stream, -1 for a directed segment
    bit          refused;
    bit          accepted;
    bit          aborted;
    int          beats_accepted;
    int          id;
    int          mark_beat;       // beat whose acceptance starts a latency measurement
    int          stop_beat;       // the port pauses before this beat while it is set
    bit          modeled;
    bit          retry;           // refused bytes that the bench delivers again on its own
    bit          no_spare;        // leaves the FIFO head behind its connection's segment in flight

    function new(int slice, int conn, bit [31:0] seq);
      this.slice = slice;
      this.conn = conn;
      this.seq = seq;
      stream_offset = -1;
      refused = 0;
      accepted = 0;
      aborted = 0;
      beats_accepted = 0;
      id = 0;
      mark_beat = -1;
      stop_beat = -1;
      modeled = 1;
      retry = 0;
      no_spare = 0;
    endfunction

    function int beats();
      return (bytes.size() + 31) / 32;
    endfunction
  endclass

  // What the model made of a segment, kept while a full-ring refusal can still withdraw it
  class segment_record;
    segment_item   item;
    connection     start_state;     // the connection before a segment processed in order, else null
    ring_mark      marks[$];
    expected_event events[$];
    placement      placements[$];
    refusal        refusals[$];
    int unsigned   counts[8];
    int unsigned   ring_cons;       // RING_CONS that the slice had when the segment was taken
    bit            withdrawn;
  endclass

  // PDU mix and segmentation of one connection's byte stream
  class stream_config;
    int percent_control;       // control PDUs among all PDUs
    int percent_reserved;
    int percent_bad_data;
    int percent_swap;          // two segments delivered out of order
    int segment_min;
    int segment_max;
    int data_min;
    int data_max;
    int command_min;
    int command_max;

    function new();
      percent_control = 10;
      percent_reserved = 0;
      percent_bad_data = 0;
      percent_swap = 0;
      segment_min = 1;
      segment_max = 600;
      data_min = 1;
      data_max = 2048;
      command_min = 512;
      command_max = 8192;
    endfunction
  endclass

  // TRAFFIC OF ONE CONNECTION
  // PDUs are generated a command at a time and the byte stream is cut into segments independently of them.
  class conn_stream;
    connection_setup setup;
    stream_config    cfg;
    random_source    random;
    bit [31:0]       next_seq;
    byte_queue_t     bytes;
    segment_item     to_send[$];
    int              tags[$];
    bit [63:0]       tag_addr[$];
    longint unsigned tag_len[$];
    longint unsigned tag_cursor[$];
    int              commands_left;
    int              pdus_made;
    int              segments_made;
    int              refusals;
    bit              stopped;

    function new(connection_setup setup, stream_config cfg, bit [63:0] seed);
      this.setup = setup;
      this.cfg = cfg;
      random = new(seed);
      next_seq = setup.initial_seq;
      commands_left = 0;
      pdus_made = 0;
      segments_made = 0;
      refusals = 0;
      stopped = 0;
    endfunction

    function void add_tag(int tag, bit [63:0] addr, longint unsigned len);
      tags.push_back(tag);
      tag_addr.push_back(addr);
      tag_len.push_back(len);
      tag_cursor.push_back(0);
    endfunction

    function void append(input byte_queue_t pdu);
      foreach (pdu[i]) bytes.push_back(pdu[i]);
      pdus_made++;
    endfunction

    function void add_data_pdu(int tag, bit [31:0] offset, int length, bit bad_data);
      byte_queue_t data;
      byte_queue_t pdu;
      data = pdu_builder::fill(random, length);
      if (!setup.protocol) begin
        bit [15:0] cccid;
        int        pad;
        cccid = {5'(random.next()), 11'(tag)};
        pad = random.chance(20) ? random.range(1, 8) : 0;
        pdu = pdu_builder::nvme(random, 8'h07, 24, setup.header_digest, setup.data_digest, data, pad, cccid,
                                offset, 0, bad_data);
      end else begin
        bit [31:0] itt;
        int        ahs;
        itt = {21'(random.next()), 11'(tag)};
        ahs = random.chance(15) ? random.range(1, 2) : 0;
        pdu = pdu_builder::iscsi(random, 8'h25, ahs, setup.header_digest, setup.data_digest, data, itt, offset,
                                 0, bad_data);
      end
      append(pdu);
    endfunction

    function void add_control_pdu(int data_length, bit bad_data);
      byte_queue_t data;
      byte_queue_t pdu;
      if (!setup.protocol) begin
        bit [7:0] kind;
        case (random.range(0, 2))
          0: kind = 8'h05;
          1: kind = 8'h09;
          default: kind = 8'h03;
        endcase
        if (kind == 8'h03) data = pdu_builder::fill(random, data_length);
        pdu = pdu_builder::nvme(random, kind, 24, setup.header_digest, setup.data_digest, data, 0,
                                16'(random.next()), random.next(), 0, bad_data);
      end else begin
        bit [7:0] codes[8];
        codes = '{8'h20, 8'h21, 8'h22, 8'h24, 8'h26, 8'h31, 8'h32, 8'h3F};
        data = pdu_builder::fill(random, data_length);
        pdu = pdu_builder::iscsi(random, codes[random.range(0, 7)], random.chance(10) ? 1 : 0, setup.header_digest,
                                 setup.data_digest, data, random.next(), random.next(), 0, bad_data);
      end
      append(pdu);
    endfunction

    function void add_reserved_pdu();
      byte_queue_t data;
      byte_queue_t pdu;
      data = pdu_builder::fill(random, random.range(0, 40));
      if (!setup.protocol) begin
        int header_len;
        header_len = random.chance(50) ? 8 : 24;
        pdu = pdu_builder::nvme(random, 8'h0B + random.range(0, 3), header_len, setup.header_digest,
                                setup.data_digest, data, 0, 0, 0, 0, 0);
      end else begin
        bit [7:0] codes[4];
        codes = '{8'h23, 8'h28, 8'h3C, 8'h3E};
        pdu = pdu_builder::iscsi(random, codes[random.range(0, 3)], 0, setup.header_digest, setup.data_digest,
                                 data, random.next(), 0, 0, 0);
      end
      append(pdu);
    endfunction

    // One command: data PDUs over a part of a tag's buffer, then a response
    function bit make_command();
      int              choice;
      longint unsigned length;
      longint unsigned done;
      choice = -1;
      length = random.range(cfg.command_min, cfg.command_max);
      for (int attempt = 0; attempt < tags.size(); attempt++) begin
        int k;
        k = (pdus_made + attempt) % tags.size();
        if (tag_cursor[k] + length <= tag_len[k]) begin
          choice = k;
          break;
        end
      end
      if (choice < 0) return 0;
      done = 0;
      while (done < length) begin
        int piece;
        piece = random.range(cfg.data_min, cfg.data_max);
        if (piece > length - done) piece = length - done;
        if (random.chance(cfg.percent_reserved)) add_reserved_pdu();
        add_data_pdu(tags[choice], tag_cursor[choice] + done, piece, random.chance(cfg.percent_bad_data));
        done += piece;
      end
      tag_cursor[choice] += length;
      if (random.chance(cfg.percent_control)) add_control_pdu(random.range(0, 120), random.chance(cfg.percent_bad_data));
      commands_left--;
      return 1;
    endfunction

    function int cut_size();
      int kind;
      kind = random.range(0, 99);
      if (kind < 25) return random.range(cfg.segment_min, cfg.segment_min + 40);
      return random.range(cfg.segment_min, cfg.segment_max);
    endfunction

    function segment_item cut(int size);
      segment_item item;
      item = new(setup.slice, setup.conn, next_seq);
      item.stream_offset = int'(next_seq - setup.initial_seq);
      for (int i = 0; i < size; i++) item.bytes.push_back(bytes.pop_front());
      next_seq += size;
      segments_made++;
      return item;
    endfunction

    function void fill_bytes(int need);
      while (bytes.size() < need && commands_left > 0) begin
        if (!make_command()) begin
          commands_left = 0;
        end
      end
    endfunction

    function segment_item next_segment();
      int size;
      if (stopped) return null;
      if (to_send.size() == 0) begin
        size = cut_size();
        fill_bytes(2 * size + 64);
        if (bytes.size() == 0) return null;
        if (size > bytes.size()) size = bytes.size();
        to_send.push_back(cut(size));
        if (random.chance(cfg.percent_swap) && bytes.size() > 0) begin
          int second;
          second = cut_size();
          if (second > bytes.size()) second = bytes.size();
          to_send.push_front(cut(second));
        end
      end
      return to_send.pop_front();
    endfunction

    // The engine delivers a refused segment again once everything before it has been delivered
    function void refused(segment_item item);
      segment_item again;
      int          place;
      again = new(item.slice, item.conn, item.seq);
      again.bytes = item.bytes;
      again.stream_offset = item.stream_offset;
      place = to_send.size();
      foreach (to_send[i]) begin
        if (to_send[i].stream_offset > again.stream_offset) begin
          place = i;
          break;
        end
      end
      to_send.insert(place, again);
      refusals++;
    endfunction

    function bit finished();
      return to_send.size() == 0 && bytes.size() == 0 && commands_left == 0;
    endfunction
  endclass

  // Byte stream of one connection for directed tests, cut by hand
  class directed_conn;
    int           slice;
    int           conn;
    bit           protocol;
    bit           header_digest;
    bit           data_digest;
    bit [31:0]    base_seq;
    byte_queue_t  stream;
    int           sent;
    random_source random;

    function new(int slice, int conn, bit protocol, bit header_digest, bit data_digest, bit [31:0] base_seq,
                 random_source random);
      this.slice = slice;
      this.conn = conn;
      this.protocol = protocol;
      this.header_digest = header_digest;
      this.data_digest = data_digest;
      this.base_seq = base_seq;
      this.random = random;
      sent = 0;
    endfunction

    function int add(input byte_queue_t pdu);
      int start;
      start = stream.size();
      foreach (pdu[i]) stream.push_back(pdu[i]);
      return start;
    endfunction

    function int data_pdu(int tag, bit [31:0] offset, int length, bit bad_header = 0, bit bad_data = 0,
                          int extra = 0);
      byte_queue_t data;
      byte_queue_t pdu;
      data = pdu_builder::fill(random, length);
      if (!protocol)
        pdu = pdu_builder::nvme(random, 8'h07, 24, header_digest, data_digest, data, extra,
                                {5'(random.next()), 11'(tag)}, offset, bad_header, bad_data);
      else
        pdu = pdu_builder::iscsi(random, 8'h25, extra, header_digest, data_digest, data,
                                 {21'(random.next()), 11'(tag)}, offset, bad_header, bad_data);
      return add(pdu);
    endfunction

    function int control_pdu(bit [7:0] code, int length, bit bad_header = 0, bit bad_data = 0);
      byte_queue_t data;
      byte_queue_t pdu;
      data = pdu_builder::fill(random, length);
      if (!protocol)
        pdu = pdu_builder::nvme(random, code, 24, header_digest, data_digest, data, 0, 16'(random.next()),
                                random.next(), bad_header, bad_data);
      else
        pdu = pdu_builder::iscsi(random, code, 0, header_digest, data_digest, data, random.next(), random.next(),
                                 bad_header, bad_data);
      return add(pdu);
    endfunction

    function int raw_pdu(bit [7:0] code, int shape, int length, bit bad_header = 0);
      byte_queue_t data;
      byte_queue_t pdu;
      data = pdu_builder::fill(random, length);
      if (!protocol)
        pdu = pdu_builder::nvme(random, code, shape, header_digest, data_digest, data, 0, 16'(random.next()),
                                random.next(), bad_header, 0);
      else
        pdu = pdu_builder::iscsi(random, code, shape, header_digest, data_digest, data, random.next(),
                                 random.next(), bad_header, 0);
      return add(pdu);
    endfunction

    // Header length with its digest, as the slice sees it
    function int header_size();
      if (!protocol) return 24 + (header_digest ? 4 : 0);
      return 48 + (header_digest ? 4 : 0);
    endfunction

    function segment_item piece(int offset, int count);
      segment_item item;
      item = new(slice, conn, base_seq + offset);
      for (int i = 0; i < count; i++) item.bytes.push_back(stream[offset + i]);
      return item;
    endfunction

    function segment_item take(int count);
      segment_item item;
      if (count > stream.size() - sent) count = stream.size() - sent;
      item = piece(sent, count);
      sent += count;
      return item;
    endfunction

    function int left();
      return stream.size() - sent;
    endfunction
  endclass

  // SCOREBOARD OF HOST MEMORY
  // Data buffers are checked byte by byte; ring slots are checked per entry.
  class ring_record;
    int          index;
    bit [63:0]   addr;
    byte_queue_t bytes;
    bit          written[];
    int          remaining;
    bit          judged;          // its CTRL event has been seen
    int          due;             // bytes that must be written before its event, -1 for all
  endclass

  class host_memory;
    // [7:0] value, [8] written, [9] expected, [20:10] slice and connection, [21] under a fence, [22] fence done
    bit [31:0]        cells[longint unsigned];
    bit [11:0]        permitted[longint unsigned];  // [7:0] value, [10:8] slice, [11] in use
    longint unsigned  fenced[$];
    int               outstanding[2048];
    int               errors;
    int               rewrites;
    int               writes;
    string            messages[$];

    longint unsigned  revoked_low[$];              // buffers of replaced tag entries, [low, high)
    longint unsigned  revoked_high[$];
    bit               tolerate[8];                 // writes may come before they are due (aborted segments)
    byte unsigned     early[longint unsigned];

    bit [63:0]        ring_base[8];
    int               ring_log2[8];
    int unsigned      ring_cons[8];
    ring_record       rings[8][$];
    bit [7:0]         slot_bytes[8][int unsigned];   // ring writes since each slot was released, by slot * 256 + offset

    function new();
      errors = 0;
      rewrites = 0;
      writes = 0;
      foreach (outstanding[i]) outstanding[i] = 0;
      foreach (tolerate[i]) tolerate[i] = 0;
      foreach (ring_base[i]) begin
        ring_base[i] = 0;
        ring_log2[i] = 1;
        ring_cons[i] = 0;
      end
    endfunction

    function void error(string text);
      errors++;
      messages.push_back(text);
    endfunction

    function void expect_bytes(placement chunk);
      if (chunk.ring_index >= 0) begin
        ring_record record;
        // later bytes of an entry already begun
        foreach (rings[chunk.slice][i]) begin
          if (rings[chunk.slice][i].index == chunk.ring_index) begin
            int start;
            record = rings[chunk.slice][i];
            start = int'(chunk.addr - record.addr);
            if (start != record.bytes.size()) error($sformatf("bench: ring entry %0d continued at %0d", record.index, start));
            foreach (chunk.bytes[k]) record.bytes.push_back(chunk.bytes[k]);
            record.written = new[record.bytes.size()] (record.written);
            record.remaining += chunk.bytes.size();
            return;
          end
        end
        record = new();
        record.index = chunk.ring_index;
        record.addr = chunk.addr;
        record.bytes = chunk.bytes;
        record.written = new[chunk.bytes.size()];
        foreach (record.written[i]) record.written[i] = 0;
        record.remaining = chunk.bytes.size();
        record.due = -1;
        rings[chunk.slice].push_back(record);
        return;
      end
      if (chunk.permitted) begin
        foreach (chunk.bytes[i])
          if (!cells.exists(chunk.addr + i)) permitted[chunk.addr + i] = {1'b1, 3'(chunk.slice), chunk.bytes[i]};
        return;
      end
      foreach (chunk.bytes[i]) begin
        longint unsigned addr;
        addr = chunk.addr + i;
        if (permitted.exists(addr)) permitted.delete(addr);
        if (cells.exists(addr) && cells[addr][9]) begin
          error($sformatf("bench: host byte 0x%016h expected twice", addr));
          continue;
        end
        if (early.exists(addr)) begin
          if (early[addr] != chunk.bytes[i])
            error($sformatf("pl%0d: byte 0x%016h was written 0x%02h before an abort, expected 0x%02h", chunk.slice,
                            addr, early[addr], chunk.bytes[i]));
          early.delete(addr);
        end
        cells[addr] = {11'(chunk.slice * 256 + chunk.conn), 1'b1, 1'b0, chunk.bytes[i]};
        outstanding[chunk.slice * 256 + chunk.conn]++;
      end
    endfunction

    function bit in_ring(int slice, longint unsigned addr);
      longint unsigned size;
      size = longint'(RING_SLOT_BYTES) << ring_log2[slice];
      return addr >= ring_base[slice] && addr < ring_base[slice] + size;
    endfunction

    // REPLACED TAG ENTRIES
    // Once a tag write has completed, no slice writes into the buffer of the entry it replaced.
    function void revoke(longint unsigned low, longint unsigned high);
      if (high <= low) return;
      revoked_low.push_back(low);
      revoked_high.push_back(high);
    endfunction

    // A valid entry gives its buffer back
    function void reinstate(longint unsigned low, longint unsigned high);
      longint unsigned keep_low[$];
      longint unsigned keep_high[$];
      foreach (revoked_low[i]) begin
        if (revoked_high[i] <= low || revoked_low[i] >= high) begin
          keep_low.push_back(revoked_low[i]);
          keep_high.push_back(revoked_high[i]);
          continue;
        end
        if (revoked_low[i] < low) begin
          keep_low.push_back(revoked_low[i]);
          keep_high.push_back(low);
        end
        if (revoked_high[i] > high) begin
          keep_low.push_back(high);
          keep_high.push_back(revoked_high[i]);
        end
      end
      revoked_low = keep_low;
      revoked_high = keep_high;
    endfunction

    function bit is_revoked(longint unsigned addr);
      foreach (revoked_low[i]) if (addr >= revoked_low[i] && addr < revoked_high[i]) return 1;
      return 0;
    endfunction

    // One byte lane of a placement write
    function void write_byte(int slice, longint unsigned addr, byte unsigned value);
      writes++;
      if (in_ring(slice, addr)) begin
        write_ring(slice, addr, value);
        return;
      end
      if (is_revoked(addr)) begin
        error($sformatf("pl%0d: write of 0x%02h to 0x%016h, in the buffer of a tag entry that a completed tag write replaced",
                        slice, value, addr));
        return;
      end
      if ((!cells.exists(addr) || !cells[addr][9]) && permitted.exists(addr)) begin
        if (permitted[addr][10:8] != slice || permitted[addr][7:0] != value)
          error($sformatf("pl%0d: byte 0x%016h of a segment not taken written 0x%02h, expected 0x%02h from slice %0d",
                          slice, addr, value, permitted[addr][7:0], permitted[addr][10:8]));
        return;
      end
      if (!cells.exists(addr) || !cells[addr][9]) begin
        if (tolerate[slice]) early[addr] = value;
        else error($sformatf("pl%0d: write of 0x%02h to 0x%016h, where no data is due", slice, value, addr));
        return;
      end
      if (cells[addr][7:0] != value) begin
        error($sformatf("pl%0d: byte 0x%016h written 0x%02h, expected 0x%02h", slice, addr, value, cells[addr][7:0]));
        return;
      end
      if (cells[addr][22] && !cells[addr][8]) begin
        error($sformatf("pl%0d: byte 0x%016h written with a tag entry that a completed fence replaced", slice, addr));
        return;
      end
      if (cells[addr][8]) begin
        rewrites++;
        return;
      end
      cells[addr][8] = 1;
      outstanding[cells[addr][20:10]]--;
    endfunction

    // A ring write is judged against its entry when the entry's CTRL event arrives, because a refusal for a
    // full ring that is seen later moves every later entry down one slot.
    function void write_ring(int slice, longint unsigned addr, byte unsigned value);
      int          slot;
      int          offset;
      int          slots;
      int unsigned key;
      ring_record  owner;
      slots = 1 << ring_log2[slice];
      slot = int'((addr - ring_base[slice]) / RING_SLOT_BYTES);
      offset = int'((addr - ring_base[slice]) % RING_SLOT_BYTES);
      owner = null;
      foreach (rings[slice][i]) begin
        if (rings[slice][i].index % slots == slot && rings[slice][i].index >= ring_cons[slice]) begin
          owner = rings[slice][i];
          break;
        end
      end
      if (owner == null) begin
        error($sformatf("pl%0d: ring slot %0d offset %0d written with no entry due (%0d entries held from %0d, consumer %0d)",
                        slice, slot, offset, rings[slice].size(), rings[slice].size() > 0 ? rings[slice][0].index : -1,
                        ring_cons[slice]));
        return;
      end
      if (owner.judged) begin
        error($sformatf("pl%0d: ring slot %0d offset %0d written while the host still holds its entry %0d (consumer %0d)",
                        slice, slot, offset, owner.index, ring_cons[slice]));
        return;
      end
      key = slot * RING_SLOT_BYTES + offset;
      if (slot_bytes[slice].exists(key)) begin
        if (slot_bytes[slice][key] != value)
          error($sformatf("pl%0d: ring slot %0d byte %0d written 0x%02h after 0x%02h", slice, slot, offset, value,
                          slot_bytes[slice][key]));
        else
          rewrites++;
        return;
      end
      slot_bytes[slice][key] = value;
    endfunction

    // Compares an entry with its slot and returns the bytes still missing
    function int judge_ring(int slice, int index);
      ring_record record;
      int         slot;
      record = find_ring(slice, index);
      if (record == null) return -1;
      if (record.judged) return record.remaining;
      slot = record.index % (1 << ring_log2[slice]);
      record.remaining = 0;
      foreach (record.bytes[offset]) begin
        int unsigned key;
        key = slot * RING_SLOT_BYTES + offset;
        record.written[offset] = slot_bytes[slice].exists(key);
        if (!record.written[offset]) begin
          if (record.due < 0 || offset < record.due) record.remaining++;
        end else if (slot_bytes[slice][key] != record.bytes[offset])
          error($sformatf("pl%0d: ring entry %0d byte %0d written 0x%02h, expected 0x%02h", slice, record.index,
                          offset, slot_bytes[slice][key], record.bytes[offset]));
      end
      for (int offset = record.bytes.size(); offset < RING_SLOT_BYTES; offset++)
        if (slot_bytes[slice].exists(slot * RING_SLOT_BYTES + offset))
          error($sformatf("pl%0d: ring entry %0d written at offset %0d beyond its %0d bytes", slice, record.index,
                          offset, record.bytes.size()));
      record.judged = 1;
      return record.remaining;
    endfunction

    // Entries whose CTRL event never came (a slice that started over) are judged at the end on the bytes written
    function void judge_unreported(int slice);
      int slots;
      bit seen [int];
      slots = 1 << ring_log2[slice];
      foreach (rings[slice][i]) begin
        ring_record record;
        int         slot;
        record = rings[slice][i];
        slot = record.index % slots;
        if (record.judged || seen.exists(slot)) continue;
        seen[slot] = 1;
        foreach (record.bytes[offset]) begin
          int unsigned key;
          key = slot * RING_SLOT_BYTES + offset;
          if (slot_bytes[slice].exists(key) && slot_bytes[slice][key] != record.bytes[offset])
            error($sformatf("pl%0d: ring entry %0d byte %0d written 0x%02h, expected 0x%02h", slice, record.index,
                            offset, slot_bytes[slice][key], record.bytes[offset]));
        end
      end
    endfunction

    // Entry of a control PDU whose slot was taken in a segment that an rx reset then aborted. Its first bytes
    // are due before its cut event, and every later byte that the slice wrote must be the PDU's own.
    function void expect_cut_entry(int slice, int index, input byte_queue_t bytes, input int due);
      ring_record record;
      record = new();
      record.index = index;
      record.addr = ring_base[slice] + (index % (1 << ring_log2[slice])) * RING_SLOT_BYTES;
      record.bytes = bytes;
      record.written = new[bytes.size()];
      foreach (record.written[i]) record.written[i] = 0;
      record.remaining = due;
      record.due = due;
      rings[slice].push_back(record);
    endfunction

    // An entry that the slice refused for a full ring
    function void ring_cancel(int slice, int index);
      int slots;
      slots = 1 << ring_log2[slice];
      foreach (rings[slice][i]) begin
        if (rings[slice][i].index == index) begin
          rings[slice].delete(i);
          break;
        end
      end
      foreach (rings[slice][i]) begin
        if (rings[slice][i].index > index) begin
          rings[slice][i].index--;
          rings[slice][i].addr = ring_base[slice] + (rings[slice][i].index % slots) * RING_SLOT_BYTES;
        end
      end
    endfunction

    function void ring_clear(int slice);
      rings[slice].delete();
      slot_bytes[slice].delete();
    endfunction

    // Data of a refused PDU is no longer due, and none of it may have been written. Data of a segment that an rx
    // reset aborted is due again when the segment comes back, whether it was written or not.
    function void withdraw(placement chunk, bit aborted = 0);
      foreach (chunk.bytes[i]) begin
        longint unsigned addr;
        addr = chunk.addr + i;
        if (!cells.exists(addr) || !cells[addr][9]) continue;
        if (!cells[addr][8]) outstanding[cells[addr][20:10]]--;
        else if (!aborted) error($sformatf("pl%0d: byte 0x%016h of a refused PDU was written", chunk.slice, addr));
        cells.delete(addr);
      end
    endfunction

    // FENCES
    // Bytes of a PDU whose tag answer a fence drops may stay unwritten, and none may be written after the fence.
    function void fence_open(longint unsigned addr, longint unsigned len);
      for (longint unsigned i = 0; i < len; i++) begin
        if (!cells.exists(addr + i) || cells[addr + i][8] || cells[addr + i][21]) continue;
        cells[addr + i][21] = 1;
        fenced.push_back(addr + i);
      end
    endfunction

    function void fence_done();
      foreach (fenced[i]) begin
        if (cells.exists(fenced[i])) cells[fenced[i]][22] = 1;
        if (permitted.exists(fenced[i])) permitted.delete(fenced[i]);
      end
      fenced.delete();
    endfunction

    // The rest of the PDU was not placed. Writes granted before the fence can still be on their way.
    function void fence_drop(longint unsigned addr, longint unsigned len);
      for (longint unsigned i = 0; i < len; i++) begin
        bit [31:0] entry;
        if (!cells.exists(addr + i) || cells[addr + i][8]) continue;
        entry = cells[addr + i];
        outstanding[entry[20:10]]--;
        cells.delete(addr + i);
        if (!entry[22]) permitted[addr + i] = {1'b1, entry[20:18], entry[7:0]};
      end
    endfunction

    function bit range_written(longint unsigned addr, longint unsigned len);
      for (longint unsigned i = 0; i < len; i++) begin
        if (!cells.exists(addr + i) || !cells[addr + i][8]) return 0;
      end
      return 1;
    endfunction

    function ring_record find_ring(int slice, int index);
      foreach (rings[slice][i]) if (rings[slice][i].index == index) return rings[slice][i];
      return null;
    endfunction

    // The host has read every entry below the new consumer index
    function void release_ring(int slice, int unsigned cons);
      int slots;
      slots = 1 << ring_log2[slice];
      ring_cons[slice] = cons;
      while (rings[slice].size() > 0 && rings[slice][0].index < cons) begin
        int slot;
        if (judge_ring(slice, rings[slice][0].index) != 0)
          error($sformatf("ring of slice %0d: entry %0d released with %0d bytes never written", slice,
                          rings[slice][0].index, rings[slice][0].remaining));
        slot = rings[slice][0].index % slots;
        for (int offset = 0; offset < RING_SLOT_BYTES; offset++) slot_bytes[slice].delete(slot * RING_SLOT_BYTES + offset);
        void'(rings[slice].pop_front());
      end
    endfunction

    // Drops what a slice still owed, after a reset made it unknowable
    function void forget_slice(int slice);
      longint unsigned gone[$];
      foreach (cells[addr]) if (cells[addr][20:18] == slice && !cells[addr][8]) gone.push_back(addr);
      foreach (gone[i]) cells.delete(gone[i]);
      for (int c = 0; c < 256; c++) outstanding[slice * 256 + c] = 0;
      ring_clear(slice);
    endfunction

    function int missing_slice(int slice);
      int count;
      count = 0;
      for (int c = 0; c < 256; c++) count += outstanding[slice * 256 + c];
      foreach (rings[slice][i]) count += rings[slice][i].remaining;
      return count;
    endfunction

    function int missing_bytes();
      int count;
      count = 0;
      foreach (outstanding[i]) count += outstanding[i];
      foreach (rings[s]) foreach (rings[s][i]) count += rings[s][i].remaining;
      return count;
    endfunction
  endclass

endpackage
