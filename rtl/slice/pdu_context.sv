// Context and pool access for segments at the FIFO head, write buffer, pool table, host commands and the sweep.
module pdu_context
  import pdu_slice_pkg::*;
#(
  parameter int DATA_BYTES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    gate_open,
  output logic                    gate_swept,

  // FIFO HEAD
  input  logic                    head_valid,
  input  logic [8*DATA_BYTES-1:0] head_data,
  input  logic                    head_first,
  input  logic                    head_last,
  input  logic [5:0]              head_bytes,
  input  logic [7:0]              head_conn,
  input  logic [31:0]             head_seq,
  input  logic [31:0]             head_beat_seq,
  output logic                    head_pop,
  output logic                    head_read,     // the head's first piece has its context read this cycle
  output logic                    head_token,    // flips with each first piece that leaves the head
  input  logic                    fifo_reset,

  // CONTEXT AND POOL SRAMS
  output logic                    ctx_ce,
  output logic                    ctx_we,
  output logic [7:0]              ctx_addr,
  output logic [191:0]            ctx_wdata,
  input  logic [191:0]            ctx_rdata,
  output logic                    pool_ce,
  output logic                    pool_we,
  output logic [5:0]              pool_addr,
  output logic [511:0]            pool_wdata,

  // PIECE TO THE ALIGNER
  input  logic                    a_space,      // aligner has room for a piece
  input  logic                    a_land_ready, // a loading piece may enter the aligner
  output logic                    r_valid,
  output logic [8*DATA_BYTES-1:0] r_data,
  output logic                    r_first,
  output logic                    r_last,
  output logic [5:0]              r_bytes,
  output logic [7:0]              r_conn,
  output logic [31:0]             r_seq,
  output logic                    r_load,       // first piece whose context is read (not a continuation)
  output logic [191:0]            r_row,        // context as the aligner takes it (SRAM or write buffer)
  output logic                    r_bypass,     // the row comes from the write buffer
  output logic                    r_slot_hit,   // connection holds a pool slot (pool data valid with the context)
  output logic [5:0]              r_held,       // header bytes in that slot
  output logic [5:0]              r_slot,
  output logic                    r_spare_ok,   // a slot is reserved for this segment
  output logic [5:0]              r_spare,
  output logic [5:0][7:0]         r_early,      // piece bytes at header offsets 0, 2, 8, 9, 18, 19 after the held bytes
  output logic [5:0]              r_held_past,  // the held bytes cover each of those offsets
  output logic [1:0]              r_tag_in,     // held and piece bytes reach header offset 9 (NVMe tag) and 19 (iSCSI tag)
  output logic                    r_take,       // piece moves into the aligner at this edge
  output logic                    r_token,      // head_token of R's piece while it was at the head

  // COMMIT FROM THE OUTPUT STAGE
  input  logic                    commit_valid,  // segment retires
  input  logic                    commit_write,  // with a context write-back
  input  logic                    commit_refused, // segment was refused
  input  logic [7:0]              commit_conn,
  input  logic [191:0]            commit_row,
  input  logic                    commit_own,    // spare slot now holds the partial header
  input  logic [5:0]              commit_slot,
  input  logic [5:0]              commit_held,
  input  logic                    commit_free,   // the connection's slot is released
  input  logic                    commit_spare,  // segment reserved a spare slot
  input  logic [5:0]              commit_spare_slot,
  output logic                    commit_ready,  // write buffer has room

  // TEARDOWN AFTER A HEADER DIGEST FAILURE
  input  logic                    kill_valid,
  input  logic [7:0]              kill_conn,

  // ABORTED SEGMENT LEAVES
  input  logic                    abort_retire,
  input  logic                    abort_spare,
  input  logic [5:0]              abort_spare_slot,

  // POOL WRITE FROM THE FRAMER
  input  logic                    pool_write,
  input  logic [5:0]              pool_write_slot,
  input  logic [511:0]            pool_write_data,

  // HOST COMMANDS
  input  logic                    cmd_valid,     // level until cmd_done
  input  logic [1:0]              cmd_op,        // 1 open, 2 close, 3 read
  input  logic [7:0]              cmd_conn,
  input  logic [31:0]             cmd_seq,
  input  logic [2:0]              cmd_flags,
  input  logic                    cmd_drained,   // output buffer holds no write
  output logic                    cmd_done,
  output logic [191:0]            cmd_row,
  output logic                    cmd_cut,       // with cmd_done: the rewrite cut a waiting control PDU
  output logic [11:0]             cmd_cut_slot,
  output logic                    cmd_cut_protocol,

  output logic                    busy,
  output logic                    segments_busy   // a segment is read or in flight
);

  localparam int WB_DEPTH = 8;
  localparam int FLIGHT_DEPTH = 8;

  // FLIGHT TABLE
  // Segments whose first piece has left the head and that have not retired. A first piece
  // of one of their connections waits at R, because its context would be stale, unless it
  // directly continues the segment just ahead of it.
  logic [FLIGHT_DEPTH-1:0]      flight_valid;
  logic [FLIGHT_DEPTH-1:0][7:0] flight_conn;
  logic [2:0]                   flight_head;
  logic [2:0]                   flight_tail;
  logic [3:0]                   flight_count;
  logic [2:0]                   r_entry;         // R's own entry
  logic                         r_hazard;
  logic                         r_continue;
  logic                         lineage_ok;
  logic [7:0]                   youngest_conn;
  logic                         youngest_closed;
  logic [31:0]                  youngest_end;
  logic                         youngest_read;   // youngest segment read its context
  logic                         lineage_back;
  logic                         r_prev_ok;       // youngest segment as it stood when R's piece left the head
  logic [7:0]                   r_prev_conn;
  logic [31:0]                  r_prev_end;

  always_comb begin
    r_hazard = 1'b0;
    for (int entry = 0; entry < FLIGHT_DEPTH; entry++) begin
      if (flight_valid[entry] && 3'(entry) != r_entry && flight_conn[entry] == r_conn)
        r_hazard = 1'b1;
    end
  end

  assign r_continue = r_prev_ok && r_prev_conn == r_conn && r_prev_end == r_seq;

  // WRITE BUFFER
  logic [WB_DEPTH-1:0]        wb_valid;
  logic [WB_DEPTH-1:0][7:0]   wb_conn;
  logic [WB_DEPTH-1:0][191:0] wb_row;
  logic [WB_DEPTH-1:0]        wb_commit_hit;
  logic [WB_DEPTH-1:0]        wb_kill_hit;
  logic [2:0]                 wb_free_index;
  logic [2:0]                 kill_free_index;
  logic [2:0]                 wb_drain_index;
  logic                       wb_drain_found;
  logic                       wb_any;
  logic [3:0]                 wb_count;
  logic [191:0]               wb_r_row;
  logic                       wb_r_found;
  logic [WB_DEPTH-1:0]        wb_kept;         // entry stays for a read that has still to land
  logic                       read_q1;         // a context read was decided last cycle
  logic [7:0]                 read_conn_q1;

  // A drain in the cycle after a read reaches the SRAM after that read, so the entry of the
  // connection read last cycle stays for one cycle, as the entry of R's connection stays
  // while R waits. A piece therefore lands with the write buffer's row whenever its SRAM
  // read could have missed a write-back.
  always_comb begin
    wb_r_row = '0;
    wb_r_found = 1'b0;
    wb_free_index = '0;
    wb_drain_index = '0;
    wb_drain_found = 1'b0;
    wb_count = '0;
    for (int entry = 0; entry < WB_DEPTH; entry++) begin
      wb_commit_hit[entry] = wb_valid[entry] && wb_conn[entry] == commit_conn;
      wb_kill_hit[entry] = wb_valid[entry] && wb_conn[entry] == kill_conn;
      wb_count = wb_count + 4'(wb_valid[entry]);
      wb_kept[entry] = (r_valid && r_load && wb_conn[entry] == r_conn) || (read_q1 && wb_conn[entry] == read_conn_q1);
      if (wb_valid[entry] && wb_conn[entry] == r_conn) begin
        wb_r_row = wb_r_row | wb_row[entry];
        wb_r_found = 1'b1;
      end
    end
    for (int entry = WB_DEPTH - 1; entry >= 0; entry--) begin
      if (!wb_valid[entry])
        wb_free_index = 3'(entry);
      if (wb_valid[entry] && !wb_kept[entry]) begin
        wb_drain_index = 3'(entry);
        wb_drain_found = 1'b1;
      end
    end
  end

  // The output stage never commits and tears down in the same cycle (a teardown's record
  // takes another step before it retires), so both take the same free entry.
  assign kill_free_index = wb_free_index;

  assign wb_any = |wb_valid;

  // A commit in flight and a new one can arrive back to back, so two free entries are kept.
  assign commit_ready = wb_count < 4'(WB_DEPTH - 1);

  logic [7:0] head_conn_q;  // the head's connection, registered for the pool match of the next cycle
  // POOL TABLE
  logic [63:0]      slot_owned;
  logic [63:0]      slot_reserved;
  logic [63:0][7:0] slot_conn;
  logic [63:0][5:0] slot_held;
  logic             head_slot_hit;
  logic [5:0]       head_slot;
  logic [5:0]       head_held;
  logic             spare_found;
  logic [5:0]       spare_slot;

  always_comb begin
    head_slot_hit = 1'b0;
    head_slot = '0;
    head_held = '0;
    for (int slot = 0; slot < 64; slot++) begin
      if (slot_owned[slot] && slot_conn[slot] == head_conn_q) begin
        head_slot_hit = 1'b1;
        head_slot = head_slot | 6'(slot);
        head_held = head_held | slot_held[slot];
      end
    end
  end

  // SPARE SLOT
  // The lowest free slot is found in groups of eight, each group's lowest in parallel, so the
  // search is a short tree rather than a chain through all 64 slots.
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (bits[bit_index])
        index = 3'(bit_index);
    end
    return index;
  endfunction

  logic [63:0]     slot_free;
  logic [7:0]      group_free;
  logic [7:0][2:0] group_lowest;
  logic [2:0]      spare_group;

  always_comb begin
    slot_free = ~slot_owned & ~slot_reserved;
    for (int group = 0; group < 8; group++) begin
      group_free[group] = |slot_free[8*group +: 8];
      group_lowest[group] = lowest_of_eight(slot_free[8*group +: 8]);
    end
    spare_group = lowest_of_eight(group_free);
    spare_found = |group_free;
    spare_slot = {spare_group, group_lowest[spare_group]};
  end

  // SWEEP AND COMMAND STATE
  logic       sweeping;
  logic [7:0] sweep_addr;
  logic       cmd_active;
  logic       cmd_read_wait;
  logic       cmd_idle;
  logic       cmd_read_q1;
  logic       cmd_read_q2;
  logic       cmd_write;     // an open or close writes the row that it has read

  assign cmd_idle = flight_count == 4'd0 && !wb_any && !r_valid && cmd_drained;

  // HEAD
  // A first piece stays at the head for the cycle of its read and leaves the next cycle.
  // The FIFO's outputs arrive late, so apart from the continuation compare only the head's
  // own flags decide here.
  logic head_read_done;   // the head's first piece has had its read
  logic head_pool_read;   // second read with the pool slot, the cycle after the first
  logic head_gate;        // new segments may leave the head
  logic r_free;
  logic r_move;
  logic head_move;
  logic head_wants_read;
  logic head_continue;    // first piece directly continues the youngest segment

  assign head_gate = !cmd_active && gate_swept && gate_open && flight_count != 4'(FLIGHT_DEPTH) && !fifo_reset;

  // A continuation needs no read, so it leaves in its first cycle at the head. Its read is
  // still issued, which keeps the compare of the late FIFO outputs off the SRAM enable. A
  // first piece is always a beat's first half, so the compare takes the beat's sequence
  // ahead of the FIFO's half select.
  assign head_continue = lineage_ok && youngest_closed && youngest_conn == head_conn && youngest_end == head_beat_seq;

  // The FIFO's connection output arrives late, so the pool table is matched on its copy of
  // the cycle before: a connection with a held header reads the context again, with its
  // slot, as the piece leaves the head, and lands a cycle later.
  assign head_pool_read = head_valid && head_first && head_read_done && head_gate && head_slot_hit;
  assign head_wants_read = head_valid && head_first && head_gate && (!head_read_done || head_slot_hit);
  assign head_move = head_valid && r_free && (!head_first || (head_gate && (head_read_done || head_continue)));
  assign head_pop = head_move;

  // A continuation that leaves while the segment ahead is still in flight reserves a spare even
  // when its connection holds a slot, because that write-back can free the slot before the
  // continuation writes its held bytes. Its own write-back then moves the header to the spare.
  logic head_owns;  // the piece may use the connection's slot

  assign head_owns = head_slot_hit && !(head_continue && flight_count != 4'd0);

  // R
  // A loading piece moves on once the read of two cycles ago was for it, no segment of its
  // connection is in flight ahead of it, and the aligner is empty.
  // A read is good for R if it was for R's connection and no segment retired, was torn
  // down or aborted while it was in flight, since those change the rows and the pool table.
  logic       r_first_piece;
  logic       r_needs_data;
  logic       r_data_ok;
  logic       read_q2;
  logic       pool_q1;
  logic       pool_q2;
  logic [7:0] read_conn_q2;
  logic       quiet_q1;
  logic       quiet_q2;
  logic       quiet_q3;
  logic       table_event;

  assign r_load = r_first_piece && !r_continue;
  assign r_needs_data = r_valid && r_load;
  assign table_event = commit_valid || kill_valid || abort_retire;
  assign r_data_ok = read_q2 && read_conn_q2 == r_conn && quiet_q3 && (pool_q2 || !r_slot_hit);
  assign r_move = r_valid && (r_needs_data ? !r_hazard && r_data_ok && a_land_ready : a_space);
  assign r_take = r_move;
  assign r_free = !r_valid || r_move;

  // The row lands from the write buffer when it holds the connection, else from the SRAM.
  assign r_row = wb_r_found ? wb_r_row : ctx_rdata;
  assign r_bypass = wb_r_found;

  // Pool slot of R's connection, matched a cycle ahead and used by the reads that R
  // repeats from its second cycle on.
  logic       match_hit;
  logic [5:0] match_slot;
  logic [5:0] match_held;
  logic       r_settled;     // R held the same piece last cycle

  always_ff @(posedge clk) begin
    match_hit <= 1'b0;
    match_slot <= '0;
    match_held <= '0;
    for (int slot = 0; slot < 64; slot++) begin
      if (slot_owned[slot] && slot_conn[slot] == r_conn) begin
        match_hit <= 1'b1;
        match_slot <= 6'(slot);
        match_held <= slot_held[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      r_settled <= 1'b0;
    else
      r_settled <= r_valid && !r_free;
  end

  // PORT USE
  logic want_r_read;
  logic wb_urgent;
  logic do_read;
  logic do_read_r;
  logic do_drain;
  logic do_sweep;
  logic do_cmd;

  assign want_r_read = r_needs_data && !r_move && r_settled;
  assign wb_urgent = wb_count >= 4'(WB_DEPTH - 3);
  assign do_sweep = sweeping;
  assign do_cmd = cmd_active && !cmd_read_wait && cmd_idle && !sweeping;
  assign do_drain = !sweeping && !do_cmd && wb_drain_found && (wb_urgent || !(want_r_read || head_wants_read));
  assign do_read_r = !sweeping && !do_cmd && !do_drain && want_r_read;
  assign do_read = !sweeping && !do_cmd && !do_drain && (want_r_read || head_wants_read);
  assign head_read = do_read && !do_read_r && !head_read_done;

  // CONTEXT PORT
  logic [191:0] fresh_row;

  always_comb begin
    fresh_row = '0;
    fresh_row[CTX_EXPECTED +: 32] = cmd_seq;
    fresh_row[CTX_CRC +: 32] = 32'hFFFF_FFFF;
    fresh_row[CTX_SECTION +: 3] = SEC_HEADER;
    fresh_row[CTX_OPEN] = 1'b1;
    fresh_row[CTX_PROTOCOL] = cmd_flags[0];
    fresh_row[CTX_HDR_DIG] = cmd_flags[1];
    fresh_row[CTX_DATA_DIG] = cmd_flags[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_ce <= 1'b0;
      ctx_we <= 1'b0;
    end else begin
      ctx_ce <= do_sweep || do_cmd || cmd_write || do_drain || do_read;
      ctx_we <= do_sweep || do_drain || cmd_write;
    end
  end

  // The write data is prepared every cycle from the sweep, command or drain candidate, so the
  // late read decision only steers the address. A command waits until the write buffer is
  // empty, and the buffer keeps draining while it waits, so its row is taken only then.
  always_ff @(posedge clk) begin
    if (sweeping)
      ctx_wdata <= '0;
    else if (cmd_active && !wb_any)
      ctx_wdata <= cmd_op == 2'd1 ? fresh_row : '0;
    else
      ctx_wdata <= wb_row[wb_drain_index];
  end

  always_ff @(posedge clk) begin
    if (do_sweep)
      ctx_addr <= sweep_addr;
    else if (do_cmd || cmd_write)
      ctx_addr <= cmd_conn;
    else if (do_drain)
      ctx_addr <= wb_conn[wb_drain_index];
    else if (do_read_r)
      ctx_addr <= r_conn;
    else
      ctx_addr <= head_read_done ? head_conn_q : head_conn;
  end

  // POOL PORT
  // A pool write from the framer always takes the port, and a read it displaces is repeated.
  logic       do_pool_read;
  logic [5:0] read_slot;

  assign read_slot = do_read_r ? match_slot : head_slot;
  assign do_pool_read = do_read && (do_read_r ? match_hit : head_pool_read) && !pool_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_ce <= 1'b0;
      pool_we <= 1'b0;
    end else begin
      pool_ce <= pool_write || do_pool_read;
      pool_we <= pool_write;
    end
  end

  always_ff @(posedge clk) begin
    pool_addr <= pool_write ? pool_write_slot : read_slot;
    if (pool_write)
      pool_wdata <= pool_write_data;
  end

  // READ TRACKING
  // The SRAM output belongs to the read decided two cycles earlier. A read for the head is
  // for the piece that reaches R one cycle later, so both count for R.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
      pool_q1 <= 1'b0;
      pool_q2 <= 1'b0;
      quiet_q1 <= 1'b0;
      quiet_q2 <= 1'b0;
      quiet_q3 <= 1'b0;
      head_read_done <= 1'b0;
    end else begin
      read_q1 <= do_read;
      read_q2 <= read_q1;
      pool_q1 <= do_pool_read;
      pool_q2 <= pool_q1;
      quiet_q1 <= !table_event;
      quiet_q2 <= quiet_q1 && !table_event;
      quiet_q3 <= quiet_q2 && !table_event;
      if (head_move || fifo_reset)
        head_read_done <= 1'b0;
      else if (do_read && !do_read_r)
        head_read_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_conn_q1 <= do_read_r ? r_conn : head_read_done ? head_conn_q : head_conn;
    read_conn_q2 <= read_conn_q1;
  end

  // The copy takes valid head pieces only. After the slice clock has stopped, the stale entry of
  // an empty FIFO would still be in it when a continuation arrives and leaves at once, and that
  // continuation would get another connection's pool slot.
  always_ff @(posedge clk) begin
    if (head_valid)
      head_conn_q <= head_conn;
  end

  // ALIGNER STAGE INPUT
  logic [5:0][7:0] early_bytes;
  localparam int EARLY_OFFSETS [6] = '{0, 2, 8, 9, 18, 19};

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      early_bytes[index] = '0;
      for (int held = 0; held <= EARLY_OFFSETS[index]; held++) begin
        if (r_held == 6'(held) && EARLY_OFFSETS[index] - held < DATA_BYTES)
          early_bytes[index] = r_data[8*(EARLY_OFFSETS[index] - held) +: 8];
      end
    end
  end

  assign r_early = early_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r_valid <= 1'b0;
    else if (r_free)
      r_valid <= head_move;
  end

  // A first piece that waited while the segment ahead freed the connection's slot takes a
  // spare at its repeated read. The head cannot move in that cycle, so the two never take
  // the same spare.
  logic r_late_spare;

  assign r_late_spare = do_read_r && r_first_piece && !match_hit && !r_spare_ok && spare_found;

  // The piece registers load whenever R is free, so the late pop only sets the valid bit.
  always_ff @(posedge clk) begin
    if (r_free) begin
      r_data <= head_data;
      r_first <= head_first;
      r_last <= head_last;
      r_bytes <= head_bytes;
      r_conn <= head_conn;
      r_seq <= head_seq;
      r_first_piece <= head_first;
      r_spare_ok <= !head_owns && spare_found;
      r_spare <= spare_slot;
      r_entry <= flight_tail;
      r_prev_ok <= lineage_ok && youngest_closed;
      r_prev_conn <= youngest_conn;
      r_prev_end <= youngest_end;
    end else if (r_late_spare) begin
      r_spare_ok <= 1'b1;
      r_spare <= spare_slot;
    end
  end

  // The early lookup's compares on the held count are taken here, beside the count's own
  // register, so that lookup starts from flops.
  function automatic logic [5:0] held_past(input logic [5:0] held);
    logic [5:0] past;
    for (int index = 0; index < 6; index++)
      past[index] = held > 6'(EARLY_OFFSETS[index]);
    return past;
  endfunction

  function automatic logic [1:0] tag_in(input logic [5:0] bytes, input logic [5:0] held);
    return {7'(bytes) + 7'(held) > 7'd19, 7'(bytes) + 7'(held) > 7'd9};
  endfunction

  logic [5:0] head_r_held;
  logic [5:0] match_r_held;

  assign head_r_held = head_slot_hit ? head_held : 6'd0;
  assign match_r_held = match_hit ? match_held : 6'd0;

  always_ff @(posedge clk) begin
    if (r_free) begin
      r_slot_hit <= head_owns;
      r_held <= head_r_held;
      r_held_past <= held_past(head_r_held);
      r_tag_in <= tag_in(head_bytes, head_r_held);
      r_slot <= head_slot;
    end else if (do_read_r) begin
      r_slot_hit <= match_hit;
      r_held <= match_r_held;
      r_held_past <= held_past(match_r_held);
      r_tag_in <= tag_in(r_bytes, match_r_held);
      r_slot <= match_slot;
    end
  end

  // FLIGHT TABLE UPDATE
  logic flight_push;

  assign flight_push = head_move && head_first;

  // The token tells a piece at R from the first piece behind it, which is the only other one
  // that can have had its read.
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_token <= 1'b0;
    else if (flight_push)
      head_token <= !head_token;
  end

  always_ff @(posedge clk) begin
    if (r_free)
      r_token <= head_token;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_head <= '0;
      flight_tail <= '0;
      flight_count <= '0;
    end else begin
      if (commit_valid) begin
        flight_valid[flight_head] <= 1'b0;
        flight_head <= flight_head + 3'd1;
      end
      if (abort_retire) begin
        flight_valid[flight_tail - 3'd1] <= 1'b0;
        flight_tail <= flight_tail - 3'd1;
      end
      if (flight_push) begin
        flight_valid[flight_tail] <= 1'b1;
        flight_conn[flight_tail] <= head_conn;
        flight_tail <= flight_tail + 3'd1;
      end
      flight_count <= flight_count + 4'(flight_push) - 4'(commit_valid) - 4'(abort_retire);
    end
  end

  // The framer's live state continues the youngest segment until a reset, command or teardown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lineage_ok <= 1'b0;
      youngest_closed <= 1'b0;
      youngest_read <= 1'b0;
    end else begin
      if (fifo_reset || cmd_active || kill_valid)
        lineage_ok <= 1'b0;
      else if (head_move && head_first)
        lineage_ok <= 1'b1;
      if (fifo_reset)
        youngest_closed <= 1'b0;
      else if (head_move)
        youngest_closed <= head_last;
      if (head_move && head_first)
        youngest_read <= !head_continue;
    end
  end

  // A refused segment leaves its context as it read it, and so does the framer's live state.
  // When it retires as the only segment in flight, the lineage goes back to the expected
  // sequence, so the in-order segment that follows needs no new read.
  assign lineage_back = commit_valid && commit_refused && youngest_read && flight_count == 4'd1;

  always_ff @(posedge clk) begin
    if (head_move) begin
      if (head_first)
        youngest_conn <= head_conn;
      youngest_end <= head_seq + 32'(head_bytes);
    end else if (lineage_back) begin
      youngest_end <= commit_row[CTX_EXPECTED +: 32];
    end
  end

  // WRITE BUFFER UPDATE
  logic       wb_commit_new;
  logic       wb_kill_new;

  assign wb_commit_new = commit_valid && commit_write && !(|wb_commit_hit);
  assign wb_kill_new = kill_valid && !(|wb_kill_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= '0;
    end else begin
      if (do_drain)
        wb_valid[wb_drain_index] <= 1'b0;
      if (commit_valid && commit_write && do_drain && wb_commit_hit[wb_drain_index])
        wb_valid[wb_drain_index] <= 1'b1;
      if (wb_commit_new)
        wb_valid[wb_free_index] <= 1'b1;
      if (kill_valid && do_drain && wb_kill_hit[wb_drain_index])
        wb_valid[wb_drain_index] <= 1'b1;
      if (wb_kill_new)
        wb_valid[kill_free_index] <= 1'b1;
    end
  end

  // A teardown row is written after a commit of the same cycle, so the closed row wins.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WB_DEPTH; entry++) begin
      if (commit_valid && commit_write && wb_commit_hit[entry])
        wb_row[entry] <= commit_row;
      if (kill_valid && wb_kill_hit[entry])
        wb_row[entry] <= '0;
    end
    if (wb_commit_new) begin
      wb_conn[wb_free_index] <= commit_conn;
      wb_row[wb_free_index] <= commit_row;
    end
    if (wb_kill_new) begin
      wb_conn[kill_free_index] <= kill_conn;
      wb_row[kill_free_index] <= '0;
    end
  end

  // POOL TABLE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_owned <= '0;
      slot_reserved <= '0;
    end else begin
      for (int slot = 0; slot < 64; slot++) begin
        if (commit_valid && (commit_free || commit_own) && slot_conn[slot] == commit_conn)
          slot_owned[slot] <= 1'b0;
        if (kill_valid && slot_conn[slot] == kill_conn)
          slot_owned[slot] <= 1'b0;
        if (cmd_write && slot_conn[slot] == cmd_conn)
          slot_owned[slot] <= 1'b0;
      end
      if (commit_valid && commit_own)
        slot_owned[commit_slot] <= 1'b1;
      if (commit_valid && commit_spare)
        slot_reserved[commit_spare_slot] <= 1'b0;
      if (abort_retire && abort_spare)
        slot_reserved[abort_spare_slot] <= 1'b0;
      if ((head_move && head_first && !head_owns && spare_found) || r_late_spare)
        slot_reserved[spare_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid && commit_own) begin
      slot_conn[commit_slot] <= commit_conn;
      slot_held[commit_slot] <= commit_held;
    end
  end

  // HOST COMMANDS
  // Every command reads the row first. An open or close then writes it in the cycle after the
  // row has arrived, and reports a control PDU that held a slot in it as cut. Nothing else
  // takes the port meanwhile, because the head stays closed and the write buffer empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_active <= 1'b0;
      cmd_read_wait <= 1'b0;
      cmd_done <= 1'b0;
      cmd_read_q1 <= 1'b0;
      cmd_read_q2 <= 1'b0;
      cmd_write <= 1'b0;
      cmd_cut <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      cmd_write <= 1'b0;
      cmd_cut <= 1'b0;
      cmd_read_q1 <= do_cmd;
      cmd_read_q2 <= cmd_read_q1;
      if (cmd_valid && !cmd_active && !cmd_done)
        cmd_active <= 1'b1;
      if (do_cmd)
        cmd_read_wait <= 1'b1;
      if (cmd_read_wait && cmd_read_q2 && cmd_op == 2'd3) begin
        cmd_read_wait <= 1'b0;
        cmd_active <= 1'b0;
        cmd_done <= 1'b1;
      end
      if (cmd_read_q2 && cmd_op != 2'd3)
        cmd_write <= 1'b1;
      if (cmd_write) begin
        cmd_read_wait <= 1'b0;
        cmd_active <= 1'b0;
        cmd_done <= 1'b1;
        cmd_cut <= cmd_row[CTX_OPEN] && (cmd_row[CTX_SECTION +: 3] == SEC_GAP_CTRL || cmd_row[CTX_SECTION +: 3] == SEC_CTRL);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_write) begin
      cmd_cut_slot <= cmd_row[CTX_OFFSET + 9 +: 12];
      cmd_cut_protocol <= cmd_row[CTX_PROTOCOL];
    end
  end

  // The row arrives two cycles after the command takes the port.
  always_ff @(posedge clk) begin
    if (cmd_read_q2)
      cmd_row <= ctx_rdata;
  end

  // SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
      gate_swept <= 1'b0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'hFF) begin
        sweeping <= 1'b0;
        gate_swept <= 1'b1;
      end
    end
  end

  assign busy = r_valid || flight_count != 4'd0 || wb_any || cmd_active || cmd_done || sweeping || fifo_reset;
  assign segments_busy = r_valid || flight_count != 4'd0;

endmodule
