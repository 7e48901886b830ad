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
  // Each slice's event lands on a register of its own in the spine before the merge, because the west lanes'
  // events arrive after some 230 um of wire and leave no time for the select behind them. An event is
  // pushed the cycle after the slice handed it over.
  logic [7:0]   accepted;
  logic [7:0]   landed;
  logic [127:0] landed_data [8];
  logic         push;
  logic [127:0] push_data;

  assign accepted = slice_ev_valid & slice_ev_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      landed <= '0;
    end else begin
      landed <= accepted;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      landed_data[slice] <= slice_ev_data[128*slice +: 128];
    end
  end

  assign push = |landed;

  logic [2:0]   push_slice;

  // The slice is hardened once and cannot know its own number, so its events
  // leave the slice field at zero and the queue writes it here.
  always_comb begin
    push_data = '0;
    push_slice = '0;
    for (int slice = 0; slice < 8; slice++) begin
      push_data = push_data | (landed_data[slice] & {128{landed[slice]}});
      push_slice = push_slice | (3'(slice) & {3{landed[slice]}});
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
  logic [7:0] ahead [8];
  logic [7:0] waiting;
  logic [7:0] grant;

  // Room is judged without this cycle's pop, so the ev_ready pin stays off the grant path. An event handed
  // over in this cycle is counted by its grant, which a slice always takes because it holds ev_valid until
  // then, so the slices' pins stay off the grant path as well.
  assign occupancy = {1'b0, stored} + {4'd0, ev_valid} + {4'd0, spare_valid} + {4'd0, push} + {4'd0, |slice_ev_ready};
  assign room = (occupancy < 5'(QUEUE_DEPTH));

  assign waiting = slice_ev_valid & ~accepted;

  // The order of the slices is decoded from the registered mask, so that the slices' valid pins reach the
  // grant through two gates. Slices above the last grant come first, in index order, then the rest.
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
      grant[slice] = waiting[slice] && !(|(waiting & ahead[slice])) && room;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slice_ev_ready <= '0;
      priority_mask <= '0;
    end else begin
      slice_ev_ready <= grant;
      // The grant has one bit set, so the slices above it are an OR of the grant bits below each.
      if (|grant) begin
        for (int slice = 0; slice < 8; slice++) begin
          priority_mask[slice] <= |(grant & ((8'd1 << slice) - 8'd1));
        end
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
