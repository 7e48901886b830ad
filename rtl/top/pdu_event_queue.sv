// Event merge from the eight slices into one queue for the ev port.
module pdu_event_queue (
  input  logic              core_clk,
  input  logic              core_rst_n,

  // SLICE EVENTS
  input  logic [7:0]        slice_ev_valid,
  output logic [7:0]        slice_ev_ready,
  input  logic [8*128-1:0]  slice_ev_data,

  // EV PORT
  output logic              ev_valid,
  input  logic              ev_ready,
  output logic [127:0]      ev_data
);

  // The port register and its spare at the east edge hold two events, so the store has two fewer than the queue.
  localparam int unsigned QUEUE_DEPTH = 16;
  localparam int unsigned STORE_DEPTH = QUEUE_DEPTH - 2;

  // SLICE HANDSHAKE
  logic [7:0]   accepted;
  logic         push;
  logic [127:0] push_data;

  assign accepted = slice_ev_valid & slice_ev_ready;
  assign push = |accepted;

  logic [2:0]   push_slice;

  // The slice is hardened once and cannot know its own number, so its events
  // leave the slice field at zero and the queue writes it here.
  always_comb begin
    push_data = '0;
    push_slice = '0;
    for (int slice = 0; slice < 8; slice++) begin
      push_data = push_data | (slice_ev_data[128*slice +: 128] & {128{slice_ev_ready[slice]}});
      push_slice = push_slice | (3'(slice) & {3{slice_ev_ready[slice]}});
    end
    push_data[6:4] = push_slice;
  end

  // EAST EDGE
  // Only the port register and its spare see ev_ready. The store in the spine hands an event over
  // whenever the spare is empty, which it knows from the spare's register alone, so the ready pin
  // reaches no logic beyond the east edge. The spare is always empty when an event is handed over.
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         pop;
  logic         load_output;
  logic         hand_over;
  logic [127:0] hand_over_data;

  assign pop = ev_valid && ev_ready;
  assign load_output = !ev_valid || pop;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ev_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ev_valid <= !load_output || spare_valid || hand_over;
      spare_valid <= !load_output && (spare_valid || hand_over);
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_output && (spare_valid || hand_over)) begin
      ev_data <= spare_valid ? spare_data : hand_over_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hand_over) begin
      spare_data <= hand_over_data;
    end
  end

  // STORE
  logic [127:0] store [STORE_DEPTH];
  logic [3:0]   write_index;
  logic [3:0]   read_index;
  logic [3:0]   stored;
  logic         store_empty;
  logic         from_store;
  logic         to_store;

  assign store_empty = (stored == 4'd0);
  assign hand_over = !spare_valid && (!store_empty || push);
  assign hand_over_data = store_empty ? push_data : store[read_index];
  assign from_store = hand_over && !store_empty;
  assign to_store = push && !(hand_over && store_empty);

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
        write_index <= (write_index == 4'(STORE_DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
      end
      if (from_store) begin
        read_index <= (read_index == 4'(STORE_DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
      end
      stored <= stored + {3'd0, to_store} - {3'd0, from_store};
    end
  end

  // SLICE GRANT
  logic [4:0] occupancy;
  logic       room;
  logic [7:0] priority_mask;
  logic [7:0] waiting;
  logic [7:0] masked_waiting;
  logic [7:0] candidates;
  logic [7:0] grant;

  // Room is judged without this cycle's pop, so the ev_ready pin stays off the grant path.
  assign occupancy = {1'b0, stored} + {4'd0, ev_valid} + {4'd0, spare_valid} + {4'd0, push};
  assign room = (occupancy < 5'(QUEUE_DEPTH));

  assign waiting = slice_ev_valid & ~accepted;
  assign masked_waiting = waiting & priority_mask;
  assign candidates = (|masked_waiting) ? masked_waiting : waiting;
  assign grant = candidates & (~candidates + 8'd1) & {8{room}};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slice_ev_ready <= '0;
      priority_mask <= '0;
    end else begin
      slice_ev_ready <= grant;
      if (|grant) begin
        priority_mask <= ~(grant | (grant - 8'd1));
      end
    end
  end

  // QUEUE ASSERTIONS
  port_event_held: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    (ev_valid && !ev_ready) |=> (ev_valid && $stable(ev_data))
  ) else $error("ev_valid or ev_data changed before the event was taken");

  spare_behind_port: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    spare_valid |-> ev_valid
  ) else $error("spare entry held with the port register empty");

  store_never_overflows: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    to_store |-> (from_store || stored < 4'(STORE_DEPTH))
  ) else $error("event store written while full");

endmodule
