// Header and data CRC trees over each cut, the record delay that keeps cuts beside their CRCs, and the run merge.
module pdu_digest
  import pdu_slice_pkg::*;
  import pdu_crc_pkg::*;
#(
  parameter int DATA_BYTES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hold_header,
  input  logic                    hold_data,

  // CUT RECORD FROM THE FRAMER
  input  logic                    m_valid,
  input  logic [8*DATA_BYTES-1:0] m_data,
  input  logic [DATA_BYTES-1:0]   m_header_mask,
  input  logic [DATA_BYTES-1:0]   m_data_mask,
  input  logic [5:0]              m_place_first,
  input  logic [5:0]              m_place_count,
  input  logic [21:0]             m_data_after,
  input  logic [1:0]              m_header_select,
  input  logic [1:0]              m_data_select,
  input  logic [31:0]             m_header_crc,
  input  logic [31:0]             m_data_crc,
  input  cut_t                    m_cut,

  // MERGE OF A RUN
  input  logic                    merge_start,
  input  logic [15:0]             merge_length,
  input  logic [31:0]             merge_crc_in,   // running data CRC at the run start
  input  logic [31:0]             merge_run_crc,
  output logic                    merge_done,
  output logic [31:0]             merge_crc,

  // RECORD BESIDE ITS CRCS
  output logic                    d_valid,
  output logic                    d_place_valid,  // copy of d_valid for the write and commit side
  output logic [255:0]            d_place_data,   // placed bytes moved to lane 0
  output logic [5:0]              d_place_count,
  output logic [21:0]             d_data_after,
  output cut_t                    d_cut,
  output logic [31:0]             d_header_crc,
  output logic                    d_header_good,
  output logic [31:0]             d_data_crc,
  output logic                    d_data_good,

  output logic                    busy
);

  localparam int W = DATA_BYTES;

  // CRC TREES
  // Both trees take every cut. A cut that starts a section sets the running register even
  // when it holds no lanes of that section, because the section can begin with the next cut.
  // The trees' sidebands carry the record, so it leaves beside its CRCs.
  localparam int PLACE_BITS = 256 + 6 + 22;

  logic [31:0]           header_start;
  logic [31:0]           data_start;
  logic                  header_chain;
  logic                  data_chain;
  logic [255:0]          shifted;
  logic [PLACE_BITS-1:0] place_side;

  assign header_start = m_header_select == 2'd1 ? CRC_INIT : m_header_crc;
  assign data_start = m_data_select == 2'd1 ? CRC_INIT : m_data_crc;
  assign header_chain = m_header_select == 2'd0;
  assign data_chain = m_data_select == 2'd0;
  assign place_side = {m_data_after, m_place_count, shifted};

  pdu_crc_update #(
    .W          (W),
    .SIDE_WIDTH ($bits(cut_t))
  ) u_header_crc (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (!hold_header),
    .in_valid    (m_valid),
    .in_chain    (header_chain),
    .crc_in      (header_start),
    .data        (m_data),
    .mask        (m_header_mask),
    .in_side     (m_cut),
    .out_valid   (d_valid),
    .crc_out     (d_header_crc),
    .out_residue (d_header_good),
    .out_side    (d_cut)
  );

  pdu_crc_update #(
    .W          (W),
    .SIDE_WIDTH (PLACE_BITS)
  ) u_data_crc (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (!hold_data),
    .in_valid    (m_valid),
    .in_chain    (data_chain),
    .crc_in      (data_start),
    .data        (m_data),
    .mask        (m_data_mask),
    .in_side     (place_side),
    .out_valid   (d_place_valid),
    .crc_out     (d_data_crc),
    .out_residue (d_data_good),
    .out_side    ({d_data_after, d_place_count, d_place_data})
  );

  // PLACED BYTES TO LANE 0
  always_comb begin
    shifted = '0;
    for (int lane = 0; lane < W; lane++) begin
      for (int from = 0; from < W; from++) begin
        if (32'(m_place_first) + 32'(lane) == 32'(from))
          shifted[8*lane +: 8] = m_data[8*from +: 8];
      end
    end
  end

  // RUN MERGE
  logic        shift_busy;
  logic        shift_done;
  logic [31:0] shift_crc;

  pdu_crc_shift u_merge (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (merge_start),
    .length  (merge_length),
    .crc_in  (merge_crc_in),
    .busy    (shift_busy),
    .done    (shift_done),
    .crc_out (shift_crc)
  );

  logic [31:0] run_crc_hold;

  always_ff @(posedge clk) begin
    if (merge_start)
      run_crc_hold <= merge_run_crc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_done <= 1'b0;
    else
      merge_done <= shift_done;
  end

  always_ff @(posedge clk) begin
    if (shift_done)
      merge_crc <= shift_crc ^ run_crc_hold;
  end

  // Cuts in the trees' first two stages also keep the slice awake.
  logic [1:0] in_trees;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_trees <= '0;
    else if (!hold_header)
      in_trees <= {in_trees[0], m_valid};
  end

  assign busy = |in_trees || shift_busy || merge_done;

endmodule
