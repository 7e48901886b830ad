// Slice events in order behind the placement writes they report, the abort, cut and close flags, and the counters.
module pdu_slice_events
  import pdu_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // EVENTS FROM THE OUTPUT STAGE
  input  logic         event_valid,
  input  logic [127:0] event_data,
  input  logic         event_wait,
  output logic         event_room,
  input  logic [7:0]   count_bump,
  input  logic [15:0]  event_ticket,
  input  logic         pl_handshake,

  // ABORTED SEGMENT
  input  logic         abort_event,
  input  logic [7:0]   abort_conn,
  input  logic [31:0]  abort_seq,
  input  logic [15:0]  abort_length,
  input  logic         abort_protocol,

  // CLOSE COMMAND DONE
  input  logic         closed_event,
  input  logic [7:0]   closed_conn,

  // OPEN OR CLOSE THAT CUT A WAITING CONTROL PDU
  input  logic         cut_event,
  input  logic [7:0]   cut_conn,
  input  logic [11:0]  cut_slot,
  input  logic         cut_protocol,
  output logic         cut_pending,    // holds the next command

  // EVENT PORT
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [31:0]  ev_data,
  output logic         ev_last,

  // COUNTER READS
  input  logic [2:0]   count_index,
  output logic [31:0]  count_value,

  output logic         busy
);

  localparam int DEPTH = 4;

  // QUEUE
  logic [DEPTH-1:0][127:0] queue_data;
  logic [DEPTH-1:0][15:0]  queue_ticket;
  logic [DEPTH-1:0]        queue_wait;
  logic [1:0]              queue_head;
  logic [1:0]              queue_tail;
  logic [2:0]              queue_count;
  logic [15:0]             done_count;

  // Room counts the event in the output stage's register and keeps one entry for a flagged
  // event beside it.
  assign event_room = queue_count + 3'(event_valid) < 3'(DEPTH - 1);

  // PENDING FLAGS
  // The abort, cut and close events wait in flags, so a full queue never holds an rx reset or a
  // command. A close's cut event goes out before its CLOSED event.
  logic         abort_pending;
  logic [127:0] abort_data;
  logic         closed_pending;
  logic [7:0]   closed_pending_conn;
  logic [127:0] cut_data;
  logic         push_output;
  logic         push_abort;
  logic         push_cut;
  logic         push_closed;
  logic [1:0]   push_count;
  logic [127:0] flag_data;

  assign push_output = event_valid;
  assign push_abort = abort_pending && queue_count < 3'(DEPTH) - 3'(push_output);
  assign push_cut = cut_pending && !push_abort && queue_count < 3'(DEPTH) - 3'(push_output);
  assign push_closed = closed_pending && !cut_pending && !push_abort && queue_count < 3'(DEPTH) - 3'(push_output);
  assign push_count = 2'(push_output) + 2'(push_abort || push_cut || push_closed);

  always_comb begin
    flag_data = '0;
    if (push_abort) begin
      flag_data = abort_data;
    end else if (push_cut) begin
      flag_data = cut_data;
    end else begin
      flag_data[3:0] = EV_CLOSED;
      flag_data[14:7] = closed_pending_conn;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
      closed_pending <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      if (abort_event)
        abort_pending <= 1'b1;
      else if (push_abort)
        abort_pending <= 1'b0;
      if (closed_event)
        closed_pending <= 1'b1;
      else if (push_closed)
        closed_pending <= 1'b0;
      if (cut_event)
        cut_pending <= 1'b1;
      else if (push_cut)
        cut_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_event) begin
      abort_data <= '0;
      abort_data[3:0] <= EV_ABORTED;
      abort_data[14:7] <= abort_conn;
      abort_data[20] <= abort_protocol;
      abort_data[63:32] <= 32'(abort_length);
      abort_data[95:64] <= abort_seq;
    end
    if (closed_event)
      closed_pending_conn <= closed_conn;
    if (cut_event) begin
      cut_data <= '0;
      cut_data[3:0] <= EV_CTRL;
      cut_data[14:7] <= cut_conn;
      cut_data[20] <= cut_protocol;
      cut_data[43:32] <= cut_slot;
      cut_data[EV_CUT] <= 1'b1;
    end
  end

  // QUEUE UPDATE
  logic pop;
  logic head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      done_count <= '0;
    end else begin
      if (pl_handshake)
        done_count <= done_count + 16'd1;
      queue_tail <= queue_tail + push_count;
      if (pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(push_count) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_output) begin
      queue_data[queue_tail] <= event_data;
      queue_ticket[queue_tail] <= event_ticket;
      queue_wait[queue_tail] <= event_wait;
    end
    if (push_abort || push_cut || push_closed) begin
      queue_data[queue_tail + 2'(push_output)] <= flag_data;
      queue_wait[queue_tail + 2'(push_output)] <= 1'b0;
    end
  end

  // An event that reports writes waits until the handshake count passes its ticket.
  logic [15:0] ticket_gap;

  assign ticket_gap = done_count - queue_ticket[queue_head];
  assign head_ready = queue_count != 3'd0 && (!queue_wait[queue_head] || ticket_gap < 16'h8000);

  // WORD SENDER
  // The head event leaves its entry with its first word, and the other three wait in the
  // upper words, lowest first. Only the first word waits for the ticket.
  logic [1:0]  word;        // words of the current event still to load
  logic [95:0] upper;
  logic        word_load;

  assign word_load = (!ev_valid || ev_ready) && (word != 2'd0 || head_ready);
  assign pop = word_load && word == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      word <= '0;
    end else begin
      if (!ev_valid || ev_ready)
        ev_valid <= word != 2'd0 || head_ready;
      if (word_load)
        word <= word == 2'd0 ? 2'd3 : word - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      ev_data <= queue_data[queue_head][31:0];
      upper <= queue_data[queue_head][127:32];
    end else if (word_load) begin
      ev_data <= upper[31:0];
      upper <= upper >> 32;
    end
    if (word_load)
      ev_last <= word == 2'd1;
  end

  // COUNTERS
  logic [7:0][31:0] counts;
  logic [7:0]       bump_all;

  always_comb begin
    bump_all = count_bump;
    bump_all[CNT_ABORTED] = push_abort;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (bump_all[index])
          counts[index] <= counts[index] + 32'd1;
      end
    end
  end

  assign count_value = counts[count_index];
  assign busy = queue_count != 3'd0 || ev_valid || abort_pending || closed_pending || cut_pending;

endmodule
