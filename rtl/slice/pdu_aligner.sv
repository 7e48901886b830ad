// Aligner register with the landed context and held header bytes, and the byte rotator that joins them.
module pdu_aligner
  import pdu_slice_pkg::*;
#(
  parameter int DATA_BYTES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // PIECE FROM THE CONTEXT STAGE
  input  logic                    r_take,
  input  logic [8*DATA_BYTES-1:0] r_data,
  input  logic                    r_first,
  input  logic                    r_last,
  input  logic [5:0]              r_bytes,
  input  logic [7:0]              r_conn,
  input  logic [31:0]             r_seq,
  input  logic                    r_load,
  input  logic [191:0]            r_row,
  input  logic                    r_slot_hit,
  input  logic [5:0]              r_held,
  input  logic [5:0]              r_slot,
  input  logic                    r_spare_ok,
  input  logic [5:0]              r_spare,
  input  logic [511:0]            pool_rdata,
  output logic                    a_space,
  output logic                    a_land_ready, // a loading piece may enter now
  input  logic                    land_ok,      // framer idle enough to take a landing

  // PIECE IN FRONT OF THE FRAMER
  output logic                    a_valid,
  output logic [8*DATA_BYTES-1:0] a_data,
  output logic [1:0][8*DATA_BYTES-1:0] a_entries,  // both entries, for selectors that pick after shifting
  output logic                    a_side,       // entry at the read side
  output logic                    a_first,
  output logic                    a_last,
  output logic [5:0]              a_bytes,
  output logic [7:0]              a_conn,
  output logic [31:0]             a_seq,
  output logic                    a_load,
  output logic                    a_spare_ok,
  output logic [5:0]              a_spare,
  output logic                    a_owned,      // connection held a pool slot when the piece left the head
  output logic [5:0]              a_owned_slot,
  input  logic                    a_done,       // framer has finished the piece

  // LANDING OF A LOADING PIECE'S CONTEXT
  output logic                    land,         // landed registers hold a context for the framer to copy
  input  logic                    land_copy,    // framer copies them this cycle
  output logic [191:0]            land_row,
  output logic [511:0]            land_pool,
  output logic [5:0]              land_held,

  // ROTATED VIEW
  input  logic [5:0]              rotate,       // view byte j is piece byte (j + rotate) mod 64
  output logic [63:0][7:0]        view
);

  // PIECE QUEUE
  // Two entries, so the framer's late finish only moves a read pointer. A loading piece
  // enters an empty queue, so the one set of landed registers always belongs to the entry
  // at the read side.
  logic [1:0][8*DATA_BYTES-1:0] entry_data;
  logic [1:0]                   entry_first;
  logic [1:0]                   entry_last;
  logic [1:0][5:0]              entry_bytes;
  logic [1:0][7:0]              entry_conn;
  logic [1:0][31:0]             entry_seq;
  logic [1:0]                   entry_load;
  logic [1:0]                   entry_spare_ok;
  logic [1:0][5:0]              entry_spare;
  logic [1:0]                   entry_owned;
  logic [1:0][5:0]              entry_owned_slot;
  logic                         read_side;
  logic                         write_side;
  logic [1:0]                   count;

  assign a_space = count != 2'd2;
  assign a_land_ready = count == 2'd0 && land_ok && !land;
  assign a_valid = count != 2'd0;
  assign a_data = entry_data[read_side];
  assign a_entries = entry_data;
  assign a_side = read_side;

  // The small fields of the entry at the read side are kept in registers of their own, so
  // the framer's decisions start from flops rather than from the entry multiplexer. Both
  // candidates are formed first and the framer's late finish picks one at the end.
  logic stay_written;   // the entry read next cycle if the piece stays is being written now
  logic move_written;   // the same for the other entry, read next if the piece finishes

  assign stay_written = count != 2'd2 && write_side == read_side;
  assign move_written = count != 2'd2 && write_side != read_side;

  always_ff @(posedge clk) begin
    a_first <= a_done ? (move_written ? r_first : entry_first[!read_side]) : (stay_written ? r_first : entry_first[read_side]);
    a_last <= a_done ? (move_written ? r_last : entry_last[!read_side]) : (stay_written ? r_last : entry_last[read_side]);
    a_bytes <= a_done ? (move_written ? r_bytes : entry_bytes[!read_side]) : (stay_written ? r_bytes : entry_bytes[read_side]);
    a_conn <= a_done ? (move_written ? r_conn : entry_conn[!read_side]) : (stay_written ? r_conn : entry_conn[read_side]);
    a_seq <= a_done ? (move_written ? r_seq : entry_seq[!read_side]) : (stay_written ? r_seq : entry_seq[read_side]);
    a_load <= a_done ? (move_written ? r_load : entry_load[!read_side]) : (stay_written ? r_load : entry_load[read_side]);
    a_spare_ok <= a_done ? (move_written ? r_spare_ok : entry_spare_ok[!read_side]) : (stay_written ? r_spare_ok : entry_spare_ok[read_side]);
    a_spare <= a_done ? (move_written ? r_spare : entry_spare[!read_side]) : (stay_written ? r_spare : entry_spare[read_side]);
    a_owned <= a_done ? (move_written ? r_slot_hit : entry_owned[!read_side]) : (stay_written ? r_slot_hit : entry_owned[read_side]);
    a_owned_slot <= a_done ? (move_written ? r_slot : entry_owned_slot[!read_side]) : (stay_written ? r_slot : entry_owned_slot[read_side]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_side <= 1'b0;
      write_side <= 1'b0;
    end else begin
      count <= count + 2'(r_take) - 2'(a_done);
      if (r_take)
        write_side <= !write_side;
      if (a_done)
        read_side <= !read_side;
    end
  end

  // The entry on the write side captures whenever it is free, so the late take only moves
  // the pointers.
  always_ff @(posedge clk) begin
    if (count != 2'd2) begin
      entry_data[write_side] <= r_data;
      entry_first[write_side] <= r_first;
      entry_last[write_side] <= r_last;
      entry_bytes[write_side] <= r_bytes;
      entry_conn[write_side] <= r_conn;
      entry_seq[write_side] <= r_seq;
      entry_load[write_side] <= r_load;
      entry_spare_ok[write_side] <= r_spare_ok;
      entry_spare[write_side] <= r_spare;
      entry_owned[write_side] <= r_slot_hit;
      entry_owned_slot[write_side] <= r_slot;
    end
  end

  // LANDED CONTEXT
  // The row and held header bytes are captured every cycle; after a landing the registers
  // keep them until the framer has copied them.
  logic capture;

  assign capture = !land || land_copy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      land <= 1'b0;
    else
      land <= (r_take && r_load) || (land && !land_copy);
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      land_row <= r_row;
      land_pool <= pool_rdata;
      land_held <= r_held;
    end
  end

  // BYTE ROTATOR
  logic [63:0][7:0] work;
  logic [63:0][7:0] moved;

  always_comb begin
    work = '0;
    for (int lane = 0; lane < DATA_BYTES; lane++)
      work[lane] = a_data[8*lane +: 8];
    for (int step = 0; step < 6; step++) begin
      for (int lane = 0; lane < 64; lane++)
        moved[lane] = rotate[step] ? work[(lane + (1 << step)) % 64] : work[lane];
      work = moved;
    end
  end

  assign view = work;

endmodule
