// Asynchronous beat FIFO from a slice's rx port to its pipeline, with the reset handshake and the refusal return.
module pdu_ingress #(
  parameter int DATA_BYTES = 32
) (
  // RX SIDE
  input  logic                    rx_clk,
  input  logic                    rx_rst_n,
  input  logic                    rx_valid,
  output logic                    rx_ready,
  input  logic [255:0]            rx_data,
  input  logic                    rx_first,
  input  logic                    rx_last,
  input  logic [5:0]              rx_bytes,
  input  logic [7:0]              rx_conn,
  input  logic [31:0]             rx_seq,
  output logic                    rx_refuse_valid,
  output logic [7:0]              rx_refuse_conn,
  output logic [31:0]             rx_refuse_seq,
  output logic [15:0]             rx_refuse_len,
  output logic                    gate_wake,
  output logic [3:0]              gate_wptr,

  // CORE SIDE
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    gate_rx_rst_n,
  input  logic                    gate_open,
  input  logic                    pipeline_busy,  // a segment taken before a hold may still end in a refusal
  input  logic [3:0]              gate_wptr_sync,
  output logic                    head_valid,
  output logic [8*DATA_BYTES-1:0] head_data,
  output logic                    head_first,
  output logic                    head_last,
  output logic [5:0]              head_bytes,
  output logic [7:0]              head_conn,
  output logic [31:0]             head_seq,
  output logic [31:0]             head_beat_seq,  // sequence of the head beat's first byte, for a first piece's compare
  output logic                    head_nvme,      // the head beat starts like a C2HData header
  output logic                    head_iscsi,     // the head beat starts like a Data-In header
  output logic [10:0]             head_tag,       // its tag at that opcode's offsets
  input  logic                    head_pop,
  output logic                    fifo_reset,
  input  logic                    refuse_valid,
  output logic                    refuse_ready,
  input  logic [7:0]              refuse_conn,
  input  logic [31:0]             refuse_seq,
  input  logic [15:0]             refuse_len
);

  if (DATA_BYTES != 16 && DATA_BYTES != 32) begin : g_bad_width
    $error("pdu_ingress supports DATA_BYTES of 16 or 32 only");
  end

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // FIFO STORAGE
  logic [255:0] entry_data  [8];
  logic         entry_first [8];
  logic         entry_last  [8];
  logic [5:0]   entry_bytes [8];
  logic [7:0]   entry_conn  [8];
  logic [31:0]  entry_seq   [8];
  logic         entry_nvme  [8];
  logic         entry_iscsi [8];
  logic [10:0]  entry_tag   [8];

  // CROSSINGS
  logic       rx_reset_n;
  logic       rx_request;             // rx side held and asking the core side to hold
  logic       rx_request_core;
  logic       core_request_n;         // core side held before it has seen the rx side held
  logic       core_request_rx_n;
  logic       core_done;              // core side held, rx request seen, sweeps done
  logic       core_done_rx;
  logic [3:0] rptr_gray;
  logic [3:0] rptr_rx;
  logic       refuse_toggle;
  logic       refuse_toggle_rx;
  logic       refuse_ack;
  logic       refuse_ack_core;
  logic       refuse_drop;            // a core reset in this hold drops the refusal in the crossing
  logic       refuse_drop_rx;

  pdu_sync_reset u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_pin_n (rx_rst_n),
    .rst_n     (rx_reset_n)
  );

  pdu_sync_reset u_core_reset_sync (
    .clk       (rx_clk),
    .rst_pin_n (core_request_n),
    .rst_n     (core_request_rx_n)
  );

  pdu_sync #(
    .WIDTH (7)
  ) u_core_to_rx (
    .clk (rx_clk),
    .d   ({core_done, refuse_drop, refuse_toggle, rptr_gray}),
    .q   ({core_done_rx, refuse_drop_rx, refuse_toggle_rx, rptr_rx})
  );

  pdu_sync #(
    .WIDTH (2)
  ) u_rx_to_core (
    .clk (core_clk),
    .d   ({rx_request, refuse_ack}),
    .q   ({rx_request_core, refuse_ack_core})
  );

  // RX SIDE HOLD
  logic       rx_held;
  logic       rx_held_next;
  logic       rx_source;
  logic       rx_cleared;             // the write pointer was cleared in this hold
  logic       rx_take;
  logic       rx_write;
  logic       rx_clear;
  logic [3:0] wptr;
  logic       empty_rx;
  logic       rx_in_segment;

  // The request and core_done form a four-phase handshake, so a new request waits until the last done has fallen.
  // The write pointer is cleared only under the core side's done and the hold ends a cycle later, so the core side
  // never runs while the pointer it synchronizes jumps back. The hold also waits until the refusal toggle matches
  // the acknowledge, so that neither a refusal nor the clear after a core reset is still crossing when rx_ready rises.
  assign rx_source = ~rx_reset_n | ~core_request_rx_n;
  assign rx_clear = rx_request & core_done_rx;
  assign rx_held_next = rx_source | (rx_held & ~(rx_cleared & rx_clear & rptr_rx == 4'd0 & refuse_toggle_rx == refuse_ack));

  // A beat that is neither first nor inside a segment is the tail of a segment cut by a reset, so it is taken and dropped.
  // Its entry is still written, which is harmless because the pointer does not move, and keeps rx_first off the
  // enables of the storage.
  assign rx_take = rx_valid & rx_ready;
  assign rx_write = rx_take & (rx_first | rx_in_segment);

  // Both outcomes of a write are prepared from registers, so the late rx_valid and rx_first only select.
  logic [3:0] wptr_step;
  logic [3:0] gray_step;
  logic [3:0] gray_stay;
  logic [3:0] full_mark;
  logic       ready_step;
  logic       ready_stay;

  assign wptr_step = wptr + 4'd1;
  assign gray_step = to_gray(wptr_step);
  assign gray_stay = to_gray(wptr);
  assign full_mark = {~rptr_rx[3:2], rptr_rx[1:0]};
  assign ready_step = ~rx_held_next & gray_step != full_mark;
  assign ready_stay = ~rx_held_next & gray_stay != full_mark;
  assign empty_rx = gate_wptr == rptr_rx;

  always_ff @(posedge rx_clk) begin
    rx_held <= rx_held_next;
    rx_request <= rx_held_next & (rx_request | ~core_done_rx);
    rx_cleared <= ~rx_source & rx_held_next & (rx_cleared | rx_clear);
    rx_in_segment <= ~rx_held_next & (rx_write ? ~rx_last : rx_in_segment);
    if (rx_clear) begin
      wptr <= 4'd0;
      gate_wptr <= 4'd0;
      rx_ready <= ~rx_held_next;
    end else if (rx_write) begin
      wptr <= wptr_step;
      gate_wptr <= gray_step;
      rx_ready <= ready_step;
    end else begin
      rx_ready <= ready_stay;
    end
  end

  // Wake stays up through a hold as well, so a gated slice is clocked to answer the handshake.
  always_ff @(posedge rx_clk) begin
    gate_wake <= rx_held_next | rx_write | (gate_wake & ~empty_rx);
  end

  // RX SIDE WRITE
  logic [7:0]  segment_conn;
  logic [31:0] previous_seq;
  logic [7:0]  beat_conn;
  logic [31:0] beat_seq;

  // The add works on the previous beat's register, so rx_seq, which arrives late, meets only the select.
  assign beat_conn = rx_first ? rx_conn : segment_conn;
  assign beat_seq = rx_first ? rx_seq : previous_seq + 32'd32;

  always_ff @(posedge rx_clk) begin
    if (rx_write) begin
      segment_conn <= beat_conn;
      previous_seq <= beat_seq;
    end
  end

  // SPECULATIVE LOOKUP FIELDS
  // The opcode and tag of a beat that may start a data PDU header are decoded here, where the
  // rx period leaves time, so the core side only selects them at the head. Only a segment's
  // first beat uses them.
  logic        beat_nvme;
  logic        beat_iscsi;
  logic [10:0] beat_tag;

  assign beat_nvme = rx_data[7:0] == 8'h07 && rx_data[23:16] == 8'd24 && rx_bytes > 6'd9;
  assign beat_iscsi = rx_data[5:0] == 6'h25 && rx_bytes > 6'd19;
  assign beat_tag = beat_iscsi ? {rx_data[146:144], rx_data[159:152]} : {rx_data[74:72], rx_data[71:64]};

  always_ff @(posedge rx_clk) begin
    if (rx_take) begin
      entry_nvme[wptr[2:0]] <= beat_nvme;
      entry_iscsi[wptr[2:0]] <= beat_iscsi;
      entry_tag[wptr[2:0]] <= beat_tag;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_take) begin
      entry_data[wptr[2:0]] <= rx_data;
      entry_first[wptr[2:0]] <= rx_first;
      entry_last[wptr[2:0]] <= rx_last;
      entry_bytes[wptr[2:0]] <= rx_bytes;
      entry_conn[wptr[2:0]] <= beat_conn;
      entry_seq[wptr[2:0]] <= beat_seq;
    end
  end

  // RX SIDE REFUSAL
  // A refusal is sent in an rx-only hold as soon as the rx reset pin is high again, because the core side
  // finishes the segments taken before the reset while rx_ready is still low.
  logic refuse_arrived;
  logic refuse_send;

  assign refuse_arrived = refuse_toggle_rx != refuse_ack;
  assign refuse_send = ~rx_source & ~refuse_drop_rx & refuse_arrived;

  always_ff @(posedge rx_clk) begin
    if (refuse_drop_rx)
      refuse_ack <= 1'b0;
    else if (refuse_send)
      refuse_ack <= refuse_toggle_rx;
    rx_refuse_valid <= refuse_send;
  end

  logic [7:0]  refuse_hold_conn;
  logic [31:0] refuse_hold_seq;
  logic [15:0] refuse_hold_len;

  // The fields were captured on the core side at least two rx edges earlier and stay still until the acknowledge returns.
  always_ff @(posedge rx_clk) begin
    if (refuse_send) begin
      rx_refuse_conn <= refuse_hold_conn;
      rx_refuse_seq <= refuse_hold_seq;
      rx_refuse_len <= refuse_hold_len;
    end
  end

  // CORE SIDE HOLD
  logic core_held;
  logic core_held_next;
  logic rx_seen;
  logic rx_seen_next;

  // Either reset, or an rx request, holds the core side until it has seen the request rise and fall.
  assign core_held_next = ~core_rst_n | ~gate_rx_rst_n | rx_request_core | (core_held & ~rx_seen);
  assign rx_seen_next = core_held_next & (rx_seen | rx_request_core);

  // In a hold without a core reset the done also waits until every segment taken before the hold has
  // finished and its refusal has been acknowledged, so the rx port learns each refusal before rx_ready rises.
  logic refuse_drop_next;
  logic refuse_idle;
  logic pipeline_drained;

  assign refuse_drop_next = core_held_next & (refuse_drop | ~core_rst_n);
  assign refuse_idle = refuse_toggle == refuse_ack_core;
  assign pipeline_drained = ~pipeline_busy & ~refuse_valid & refuse_idle;

  // A core reset keeps the request line low for as long as it lasts. Dropped once the rx side was
  // seen, a core reset that came as an rx reset's handshake ended found the rx request already
  // answered, and the rx side left its hold with rx_ready high through the reset and the sweeps.
  // The done rises only while the core side stays held. In the cycle that it releases on a request
  // seen earlier, the rx side may already be asking again, and a done then would answer a request
  // that the core side has not seen, so the rx side could leave a hold before the toggle is cleared.
  always_ff @(posedge core_clk) begin
    core_held <= core_held_next;
    rx_seen <= rx_seen_next;
    core_request_n <= ~core_held_next | (rx_seen_next & core_rst_n);
    core_done <= core_held & rx_seen & gate_open & core_rst_n & core_held_next & (refuse_drop | pipeline_drained);
    refuse_drop <= refuse_drop_next;
  end

  assign fifo_reset = core_held;

  // CORE SIDE READ
  logic [3:0] rptr;
  logic [3:0] rptr_step;
  logic [2:0] head_index;
  logic       last_piece;
  logic       take_piece;

  assign head_index = rptr[2:0];
  assign head_valid = ~core_held & (rptr_gray != gate_wptr_sync);
  assign head_conn = entry_conn[head_index];
  assign take_piece = head_valid & head_pop;
  assign rptr_step = rptr + 4'd1;

  // gate_wptr_sync and head_pop arrive late, so they only select between prepared pointers.
  always_ff @(posedge core_clk) begin
    if (core_held_next) begin
      rptr <= 4'd0;
      rptr_gray <= 4'd0;
    end else if (take_piece & last_piece) begin
      rptr <= rptr_step;
      rptr_gray <= to_gray(rptr_step);
    end
  end

  assign head_nvme = entry_nvme[head_index];
  assign head_iscsi = entry_iscsi[head_index];
  assign head_tag = entry_tag[head_index];

  if (DATA_BYTES == 32) begin : g_whole_beats
    assign last_piece = 1'b1;
    assign head_data = entry_data[head_index];
    assign head_first = entry_first[head_index];
    assign head_last = entry_last[head_index];
    assign head_bytes = entry_bytes[head_index];
    assign head_seq = entry_seq[head_index];
    assign head_beat_seq = entry_seq[head_index];
  end else begin : g_half_beats
    logic        upper;               // the beat's second 16 bytes are at the head
    logic        two_pieces;
    logic [5:0]  bytes;
    logic [31:0] entry_upper_seq [8];
    logic [31:0] beat_upper_seq;

    // The second piece's sequence is added on the rx side and kept with the beat, to keep the adder off the head.
    assign beat_upper_seq = rx_first ? rx_seq + 32'd16 : previous_seq + 32'd48;

    always_ff @(posedge rx_clk) begin
      if (rx_take) begin
        entry_upper_seq[wptr[2:0]] <= beat_upper_seq;
      end
    end

    assign bytes = entry_bytes[head_index];
    assign two_pieces = bytes > 6'd16;
    assign last_piece = upper | ~two_pieces;
    assign head_data = upper ? entry_data[head_index][255:128] : entry_data[head_index][127:0];
    assign head_first = entry_first[head_index] & ~upper;
    assign head_last = entry_last[head_index] & last_piece;
    assign head_seq = upper ? entry_upper_seq[head_index] : entry_seq[head_index];
    assign head_beat_seq = entry_seq[head_index];

    always_comb begin
      if (upper) begin
        head_bytes = bytes - 6'd16;
      end else if (two_pieces) begin
        head_bytes = 6'd16;
      end else begin
        head_bytes = bytes;
      end
    end

    always_ff @(posedge core_clk) begin
      upper <= ~core_held_next & (take_piece ? ~last_piece : upper);
    end
  end

  // CORE SIDE REFUSAL
  // A core reset drops the refusal in the crossing. The toggle then clears only once the rx request shows the rx
  // side held, because a change made earlier could reach the rx side ahead of the hold and raise a pulse there.
  // An rx reset alone leaves the crossing as it is.
  assign refuse_ready = ~refuse_drop_next & refuse_idle;

  always_ff @(posedge core_clk) begin
    if (refuse_drop_next & (rx_request_core | rx_seen)) begin
      refuse_toggle <= 1'b0;
    end else if (refuse_valid & refuse_ready) begin
      refuse_toggle <= ~refuse_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (refuse_valid & refuse_ready) begin
      refuse_hold_conn <= refuse_conn;
      refuse_hold_seq <= refuse_seq;
      refuse_hold_len <= refuse_len;
    end
  end

endmodule
