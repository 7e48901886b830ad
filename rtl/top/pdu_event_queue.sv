// Event merge from the eight slices into one queue for the ev port.
module pdu_event_queue (
  input  logic              core_clk,
  input  logic              core_rst_n,

  // SLICE EVENTS
  input  logic [7:0]        slice_ev_valid,
  output logic [7:0]        slice_ev_ready,
  input  logic [8*32-1:0]   slice_ev_data,
  input  logic [7:0]        slice_ev_last,

  // PLACEMENT RELAYS OF SLICES 0 TO 3
  input  logic [7:0]        relay_held,         // port register and spare of each relay
  input  logic [3:0]        relay_left,

  // EV PORT STAGE
  output logic              port_valid,
  input  logic              port_ready,
  output logic [127:0]      port_data,

  output logic              busy
);

  // The queue holds eight events besides the slices' buffers: the store, the head register here and the two
  // entries of the port stage.
  localparam int unsigned QUEUE_DEPTH = 8;
  localparam int unsigned STORE_DEPTH = QUEUE_DEPTH - 3;

  // LANDING
  // Every slice signal lands on a plain register in the spine before any logic, because the west
  // lanes' words arrive after some 230 um of wire. A copy of the ready register lands beside them, so
  // a word is known to be taken a cycle after its handshake.
  logic [7:0]  valid_seen;
  logic [7:0]  ready_seen;
  logic [7:0]  last_seen;
  logic [31:0] word_seen [8];
  logic [7:0]  accepted;
  logic [7:0]  completed;

  always_ff @(posedge core_clk) begin
    valid_seen <= slice_ev_valid;
    ready_seen <= slice_ev_ready;
    last_seen <= slice_ev_last;
    for (int slice = 0; slice < 8; slice++) begin
      word_seen[slice] <= slice_ev_data[32*slice +: 32];
    end
  end

  assign accepted = valid_seen & ready_seen;
  assign completed = accepted & last_seen;

  // SLICE BUFFERS
  // Each slice has two buffers. Words fill one of them, lowest word first, while the merge takes the
  // older full one, so a slice that sends an event every four cycles is never held back here.
  logic [1:0]   filled [8];              // words in the buffer being filled
  logic [1:0]   full [8];
  logic [7:0]   fill_side;
  logic [7:0]   take_side;               // the older event of the slice
  logic [127:0] buffer [8][2];
  logic [7:0]   take;
  logic [7:0]   started;
  logic [1:0]   filled_next [8];
  logic [1:0]   full_next [8];           // full buffers after this cycle
  logic [3:0]   words_next [8];

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      started[slice] = filled[slice] != 2'd0 || full[slice] != 2'd0;
      filled_next[slice] = completed[slice] ? 2'd0 : filled[slice] + 2'(accepted[slice]);
      full_next[slice] = 2'(full[slice][0]) + 2'(full[slice][1]) + 2'(completed[slice]) - 2'(take[slice]);
      words_next[slice] = {full_next[slice], filled_next[slice]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (!core_rst_n) begin
        filled[slice] <= '0;
        full[slice] <= '0;
        fill_side[slice] <= 1'b0;
        take_side[slice] <= 1'b0;
      end else begin
        filled[slice] <= filled_next[slice];
        if (completed[slice]) begin
          full[slice][fill_side[slice]] <= 1'b1;
          fill_side[slice] <= !fill_side[slice];
        end
        if (take[slice]) begin
          full[slice][take_side[slice]] <= 1'b0;
          take_side[slice] <= !take_side[slice];
        end
      end
    end
  end

  // Each word position is written through a constant part-select, because a variable one reached
  // the written netlist as a shift by a negative amount, which the two-state simulator read as zero.
  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      for (int position = 0; position < 4; position++) begin
        if (accepted[slice] && filled[slice] == 2'(position)) begin
          buffer[slice][fill_side[slice]][32*position +: 32] <= word_seen[slice];
        end
      end
    end
  end

  // A word is seen only when it lands, so ready counts a word for the cycle in which it is high and
  // stays high only while the two buffers have room for every word that may still land.
  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (!core_rst_n) begin
        slice_ev_ready[slice] <= 1'b0;
      end else begin
        slice_ev_ready[slice] <= (words_next[slice] + 4'(slice_ev_ready[slice])) < 4'd8;
      end
    end
  end

  // PLACEMENT HOLD
  // A south slice's writes reach its port through a relay in the spine, so the slice's handshake is
  // not yet the port's. An event of such a slice waits in its buffer until every write that the relay
  // held two cycles before the event's last word landed has left at the port. The relay's flags and
  // its leave pulse land here on plain registers, and the flags take one more so that both are two
  // cycles old. A write that the event reports was handed to the relay at least four cycles before
  // the last word landed, because the slice sends the first word only after that handshake.
  logic [1:0] held_seen [4];
  logic [1:0] held_before [4];
  logic [3:0] left_seen;
  logic [1:0] relay_wait [4];
  logic [7:0] waiting;

  always_ff @(posedge core_clk) begin
    for (int relay = 0; relay < 4; relay++) begin
      held_seen[relay] <= relay_held[2*relay +: 2];
      held_before[relay] <= held_seen[relay];
    end
    left_seen <= relay_left;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int relay = 0; relay < 4; relay++) begin
        relay_wait[relay] <= '0;
      end
    end else begin
      for (int relay = 0; relay < 4; relay++) begin
        if (completed[relay]) begin
          relay_wait[relay] <= 2'(held_before[relay][0]) + 2'(held_before[relay][1]) - 2'(left_seen[relay]);
        end else if (relay_wait[relay] != 2'd0) begin
          relay_wait[relay] <= relay_wait[relay] - 2'(left_seen[relay]);
        end
      end
    end
  end

  always_comb begin
    waiting = '0;
    for (int relay = 0; relay < 4; relay++) begin
      waiting[relay] = relay_wait[relay] != 2'd0;
    end
  end

  // MERGE
  // One slice a cycle is chosen, round-robin over the slices whose older event may leave, and the choice is
  // registered. The event is pushed from its buffer in the next cycle. That buffer is the one behind the
  // slice's take side by then, and a word can be written into it two edges after the choice at the earliest.
  logic [7:0]   eligible;
  logic [7:0]   priority_mask;
  logic [7:0]   ahead [8];
  logic [7:0]   chosen;
  logic         room;
  logic         push;
  logic [127:0] push_data;
  logic [2:0]   push_slice;
  logic [2:0]   stored;

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      eligible[slice] = full[slice][take_side[slice]] && !waiting[slice];
    end
  end

  assign room = ({1'b0, stored} + {3'd0, push}) < 4'(STORE_DEPTH);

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
      take[slice] = eligible[slice] && !(|(eligible & ahead[slice])) && room;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      priority_mask <= '0;
      chosen <= '0;
    end else begin
      chosen <= take;
      if (|take) begin
        for (int slice = 0; slice < 8; slice++) begin
          priority_mask[slice] <= |(take & ((8'd1 << slice) - 8'd1));
        end
      end
    end
  end

  // The slice is hardened once and cannot know its own number, so its events leave the slice field
  // at zero and the queue writes it here.
  always_comb begin
    push_data = '0;
    push_slice = '0;
    for (int slice = 0; slice < 8; slice++) begin
      push_data = push_data | (buffer[slice][!take_side[slice]] & {128{chosen[slice]}});
      push_slice = push_slice | (3'(slice) & {3{chosen[slice]}});
    end
    push_data[6:4] = push_slice;
  end

  assign push = |chosen;

  // STORE AND HEAD
  // The head register starts the long way to the port stage at the east edge. Its ready is a
  // register there, so the store sees the port's pin only through that stage.
  logic [127:0] store [STORE_DEPTH];
  logic [2:0]   write_index;
  logic [2:0]   read_index;
  logic         store_empty;
  logic         head_load;
  logic         from_store;
  logic         to_store;

  assign store_empty = (stored == 3'd0);
  assign head_load = !port_valid || port_ready;
  assign from_store = head_load && !store_empty;
  assign to_store = push && !(head_load && store_empty);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= !head_load || !store_empty || push;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      port_data <= store_empty ? push_data : store[read_index];
    end
  end

  always_ff @(posedge core_clk) begin
    if (to_store) begin
      store[write_index] <= push_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
    end else begin
      if (to_store) begin
        write_index <= (write_index == 3'(STORE_DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      end
      if (from_store) begin
        read_index <= (read_index == 3'(STORE_DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      end
      stored <= stored + {2'd0, to_store} - {2'd0, from_store};
    end
  end

  // GATE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|accepted) || (|started) || push || port_valid || !store_empty;
    end
  end

  // QUEUE ASSERTIONS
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

  store_never_overflows: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    (reset_mark == MARK_CHAIN && to_store) |-> (from_store || stored < 3'(STORE_DEPTH))
  ) else $error("event store written while full");

  for (genvar slice = 0; slice < 8; slice++) begin : g_words
    word_lands_in_room: assert property (
      @(posedge core_clk) disable iff (!core_rst_n)
      (reset_mark == MARK_CHAIN && accepted[slice]) |-> !full[slice][fill_side[slice]]
    ) else $error("word of slice %0d landed on a full buffer", slice);

    last_is_fourth: assert property (
      @(posedge core_clk) disable iff (!core_rst_n)
      (reset_mark == MARK_CHAIN && accepted[slice]) |-> (last_seen[slice] == (filled[slice] == 2'd3))
    ) else $error("ev_last of slice %0d not on the fourth word", slice);
  end

endmodule
