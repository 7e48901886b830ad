// Two-entry register stage at the north edge on the placement channel of a south-row slice.
module pdu_pl_relay (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // SLICE SIDE
  input  logic         slice_valid,
  output logic         slice_ready,
  input  logic [63:0]  slice_addr,
  input  logic [255:0] slice_data,
  input  logic [31:0]  slice_be,

  // PORT SIDE
  output logic         pl_valid,
  input  logic         pl_ready,
  output logic [63:0]  pl_addr,
  output logic [255:0] pl_data,
  output logic [31:0]  pl_be,

  // WRITES HELD
  output logic [1:0]   held,                     // one flag per entry
  output logic         left                      // a write left at the port in the cycle before
);

  localparam int WIDTH = 64 + 256 + 32;
  localparam int COPIES = 8;
  localparam int GROUP = WIDTH / COPIES;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] entry [2];
  logic [1:0]       entry_valid;
  logic [1:0]       entry_valid_next;
  logic             write_slot;
  logic             read_slot;
  logic [COPIES-1:0] read_copy;                 // one per group of output bits
  logic [WIDTH-1:0] outgoing;
  logic             push;
  logic             take;

  assign incoming = {slice_be, slice_data, slice_addr};

  // PORT SIDE
  // The port shows the entry under the read pointer through a mux. pl_ready then reaches only
  // the two valid flags and the pointers, never the 352 entry registers or their clock gates,
  // because an input with 355 ps outside cannot also fan out to a whole entry in the same cycle.
  // Each group of output bits takes its own copy of the read pointer, so that no pointer drives
  // all 352 muxes through a buffer tree.
  always_comb begin
    for (int group = 0; group < COPIES; group++) begin
      outgoing[group * GROUP +: GROUP] = entry[read_copy[group]][group * GROUP +: GROUP];
    end
  end

  assign {pl_be, pl_data, pl_addr} = outgoing;
  assign pl_valid = entry_valid[read_slot];

  // HANDSHAKES
  assign push = slice_valid && slice_ready;
  assign take = pl_valid && pl_ready;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      entry_valid_next[slot] = (entry_valid[slot] && !(take && read_slot == slot)) || (push && write_slot == slot);
    end
  end

  // The ready towards the slice is a register of its own, high while an entry is free.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      read_copy <= '0;
      slice_ready <= 1'b0;
      left <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ take;
      read_copy <= read_copy ^ {COPIES{take}};
      slice_ready <= !(&entry_valid_next);
      left <= take;
    end
  end

  // ENTRIES
  // An entry loads from the slice whenever it is empty, so its enable is a local flag alone.
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!entry_valid[slot]) begin
        entry[slot] <= incoming;
      end
    end
  end

  assign held = entry_valid;

  // The state means nothing from power-up until a reset has reached it, so the assertions wait until
  // the reset has been low on four edges. Only the first three edges can show a low that no pin
  // drove, because the synchronizer's two flops and the lane pair's copy power up at any level, and a
  // core reset lasts at least 18 cycles. The sign-off simulator even starts this copy at zero,
  // whatever start it is given. Each low edge shifts a 16-bit mark into a chain and only a full chain
  // counts, so a start from all ones never arms the assertions early and a random one would need at
  // least two places holding the mark. The chain is sampled with the property, because the disable
  // condition reads current values. It feeds the assertions alone and leaves no cell.
  localparam int          MARK_EDGES = 4;
  localparam logic [15:0] RESET_MARK = 16'h5A3C;
  localparam logic [MARK_EDGES-1:0][15:0] MARK_CHAIN = {MARK_EDGES{RESET_MARK}};

  logic [MARK_EDGES-1:0][15:0] reset_mark;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_mark <= {reset_mark[MARK_EDGES-2:0], RESET_MARK};
    end
  end

  // STAGE ASSERTIONS
  port_write_held: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    (reset_mark == MARK_CHAIN && pl_valid && !pl_ready) |=> (pl_valid && $stable({pl_be, pl_data, pl_addr}))
  ) else $error("pl_valid or the write changed before the port took it");

  read_copies_agree: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    reset_mark == MARK_CHAIN |-> read_copy == {COPIES{read_slot}}
  ) else $error("a copy of the read pointer differs from the pointer");

  push_into_free_entry: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    (reset_mark == MARK_CHAIN && push) |-> !entry_valid[write_slot]
  ) else $error("a write from the slice landed on an entry still held");

endmodule
