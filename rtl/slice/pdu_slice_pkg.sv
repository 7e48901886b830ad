// Field positions, codes and records shared by the slice pipeline units.
package pdu_slice_pkg;

  // CONTEXT ROW, MAIN PART
  localparam int CTX_EXPECTED = 0;    // [31:0]
  localparam int CTX_CRC      = 32;   // [63:32]
  localparam int CTX_SECTION  = 64;   // [66:64]
  localparam int CTX_LEFT     = 67;   // [88:67]
  localparam int CTX_OFFSET   = 89;   // [110:89]
  localparam int CTX_TAG      = 111;  // [121:111]
  localparam int CTX_OPEN     = 122;
  localparam int CTX_PROTOCOL = 123;
  localparam int CTX_HDR_DIG  = 124;
  localparam int CTX_DATA_DIG = 125;
  localparam int CTX_PAD      = 126;  // [127:126]

  // CONTEXT ROW, RUN PART
  localparam int RUN_START  = 128;    // [143:128]
  localparam int RUN_LENGTH = 144;    // [159:144]
  localparam int RUN_CRC    = 160;    // [191:160]

  // SECTION CODES
  localparam logic [2:0] SEC_HEADER   = 3'd0;
  localparam logic [2:0] SEC_GAP_DATA = 3'd1;
  localparam logic [2:0] SEC_DATA     = 3'd2;
  localparam logic [2:0] SEC_GAP_CTRL = 3'd3;
  localparam logic [2:0] SEC_CTRL     = 3'd4;
  localparam logic [2:0] SEC_SKIP     = 3'd5;

  // PDU KINDS
  localparam logic [1:0] KIND_SKIP = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_CTRL = 2'd2;

  // SEGMENT MODES
  localparam logic [2:0] MODE_PROCESS = 3'd0;
  localparam logic [2:0] MODE_CLOSED  = 3'd1;
  localparam logic [2:0] MODE_OLD     = 3'd2;
  localparam logic [2:0] MODE_REFUSE  = 3'd3;
  localparam logic [2:0] MODE_RUN     = 3'd4;
  localparam logic [2:0] MODE_DISCARD = 3'd5;
  localparam logic [2:0] MODE_MEASURE = 3'd6;   // first cut waits a cycle for its sequence compare

  // EVENT TYPES
  localparam logic [3:0] EV_DONE       = 4'd1;
  localparam logic [3:0] EV_HDR_DIGEST = 4'd2;
  localparam logic [3:0] EV_NOT_PLACED = 4'd3;
  localparam logic [3:0] EV_ABORTED    = 4'd4;
  localparam logic [3:0] EV_CTRL       = 4'd5;
  localparam logic [3:0] EV_CLOSED     = 4'd6;
  localparam int         EV_CUT        = 44;     // CTRL event of a slot whose PDU will not complete

  // NOT_PLACED REASONS
  localparam logic [3:0] WHY_ORDER    = 4'd1;
  localparam logic [3:0] WHY_OLD      = 4'd2;
  localparam logic [3:0] WHY_POOL     = 4'd3;
  localparam logic [3:0] WHY_PDU_SIZE = 4'd4;
  localparam logic [3:0] WHY_BOUNDS   = 4'd5;
  localparam logic [3:0] WHY_RUN_SIZE = 4'd6;
  localparam logic [3:0] WHY_TAG_MISS = 4'd7;
  localparam logic [3:0] WHY_RING     = 4'd8;
  localparam logic [3:0] WHY_CTRL_BIG = 4'd9;

  // COUNTER INDICES
  localparam int CNT_DONE        = 0;
  localparam int CNT_HDR_DIGEST  = 1;
  localparam int CNT_DATA_DIGEST = 2;
  localparam int CNT_RESERVED    = 3;
  localparam int CNT_CLOSED_DROP = 4;
  localparam int CNT_NOT_PLACED  = 5;
  localparam int CNT_ABORTED     = 6;
  localparam int CNT_CTRL        = 7;

  // CUT RECORD
  // Everything about a cut that the output stage needs and the CRC trees do not.
  typedef struct packed {
    logic         header_check;   // header digest ends in this cut
    logic         data_check;     // data digest ends in this cut
    logic         header_end;
    logic         pdu_end;
    logic [1:0]   kind;
    logic [21:0]  offset;         // buffer or ring offset of the first placed byte
    logic [10:0]  tag;
    logic [22:0]  end_offset;     // offset just past the PDU's data
    logic [31:0]  data_length;    // the PDU's data bytes, or those left when its segment loaded the row
    logic [6:0]   header_length;
    logic [8:0]   ring_length;    // ring bytes written once the cut is placed
    logic         ring_start;     // control header complete: take a slot, write the header
    logic         ring_load;      // segment resumes a control PDU whose slot is in the row
    logic [11:0]  ring_slot;
    logic [31:0]  pdu_seq;
    logic [31:0]  end_seq;        // sequence just past the cut
    logic [3:0]   reason;         // PDU not placed, found at the header end
    logic         reserved;
    logic [2:0]   mode;
    logic         protocol;
    logic [7:0]   conn;
    logic         seg_last;
    logic         load;           // first cut of a segment whose context was read
    logic [31:0]  seg_seq;
    logic [15:0]  seg_length;
    logic [3:0]   seg_reason;
    logic         late_refuse;    // refused for want of a pool slot at its last cut
    logic         write_back;
    logic [191:0] row;
    logic [1:0]   row_crc;        // 0 header CRC, 1 data CRC, 2 row as is
    logic         run_crc;        // run CRC comes from the data CRC
    logic         pool_own;
    logic         pool_free;
    logic [5:0]   pool_slot;
    logic [5:0]   pool_held;
    logic         spare_ok;
    logic [5:0]   spare;
    logic         merge;          // in-order data reached the run: merge before the write-back
    logic [15:0]  merge_length;
    logic [31:0]  merge_crc;
    logic         ring_cut;       // abort record: the control PDU that took a slot in its segment is cut
  } cut_t;

  // Limit on PDU length, data offset and data length (4 MiB).
  localparam logic [31:0] SIZE_LIMIT = 32'h0040_0000;

endpackage
