// Masked CRC32C update of one beat per cycle, folded into a running register in the third stage.
module pdu_crc_update
  import pdu_crc_pkg::*;
#(
  parameter int W          = 32,  // bytes per beat
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  advance,      // low holds every stage
  input  logic                  in_valid,
  input  logic                  in_chain,     // start from the previous beat's result, not crc_in
  input  logic [31:0]           crc_in,
  input  logic [8*W-1:0]        data,
  input  logic [W-1:0]          mask,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  output logic [31:0]           crc_out,
  output logic                  out_residue,
  output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int INDEX_WIDTH = $clog2(W);
  localparam int COUNT_WIDTH = $clog2(W + 1);

  typedef logic [8*W-1:0]            data_row_t;
  typedef data_row_t [31:0]          data_table_t;
  typedef crc_matrix_t [W-1:0]       trail_table_t;
  typedef crc_matrix_t [W:0]         fold_table_t;

  // CONSTANT MATRICES

  // Row j marks the data bits whose parity is bit j of the zero-started CRC over the whole beat.
  function automatic data_table_t data_rows();
    data_table_t rows;
    logic [7:0][31:0] image;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      image[bit_index] = 32'd1 << bit_index;
    for (int lane = W - 1; lane >= 0; lane--) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        image[bit_index] = crc_forward(image[bit_index]);
        for (int row = 0; row < 32; row++)
          rows[row][8*lane+bit_index] = image[bit_index][row];
      end
    end
    return rows;
  endfunction

  // Entry t takes back t zero bytes (x^(-8t) mod P).
  function automatic trail_table_t trail_rows();
    trail_table_t rows;
    crc_matrix_t  matrix;
    matrix = crc_identity();
    for (int trail = 0; trail < W; trail++) begin
      rows[trail] = crc_rows(matrix);
      matrix = crc_backward_matrix(matrix);
    end
    return rows;
  endfunction

  // Entry n advances the state over n bytes (x^(8n) mod P).
  function automatic fold_table_t fold_rows();
    fold_table_t rows;
    crc_matrix_t matrix;
    matrix = crc_identity();
    for (int count = 0; count <= W; count++) begin
      rows[count] = crc_rows(matrix);
      matrix = crc_forward_matrix(matrix);
    end
    return rows;
  endfunction

  localparam data_table_t  DATA_ROWS  = data_rows();
  localparam trail_table_t TRAIL_ROWS = trail_rows();
  localparam fold_table_t  FOLD_ROWS  = fold_rows();

  // FIRST STAGE, CONTRIBUTION AND RUN BOUNDS
  // The contribution starts from zero, so lanes before the run add nothing. Lanes after
  // the run shift it by their count, which the second stage takes back.
  logic [8*W-1:0]         selected;
  logic [31:0]            contribution;
  logic [W-1:0]           first_lane;
  logic [W-1:0]           last_lane;
  logic [INDEX_WIDTH-1:0] first_index;
  logic [INDEX_WIDTH-1:0] last_index;

  always_comb begin
    for (int lane = 0; lane < W; lane++)
      selected[8*lane +: 8] = data[8*lane +: 8] & {8{mask[lane]}};
    for (int row = 0; row < 32; row++)
      contribution[row] = ^(selected & DATA_ROWS[row]);
  end

  assign first_lane = mask & ~(mask << 1);
  assign last_lane  = mask & ~(mask >> 1);

  always_comb begin
    first_index = '0;
    last_index  = '0;
    for (int lane = 0; lane < W; lane++) begin
      if (first_lane[lane])
        first_index = first_index | INDEX_WIDTH'(lane);
      if (last_lane[lane])
        last_index = last_index | INDEX_WIDTH'(lane);
    end
  end

  logic                   valid_1;
  logic                   chain_1;
  logic [31:0]            crc_1;
  logic [SIDE_WIDTH-1:0]  side_1;
  logic [31:0]            contribution_1;
  logic [INDEX_WIDTH-1:0] first_index_1;
  logic [INDEX_WIDTH-1:0] last_index_1;
  logic [W-1:0]           last_lane_1;    // one-hot, selects the trail matrix without a decode
  logic                   empty_1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_1 <= 1'b0;
    else if (advance)
      valid_1 <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      chain_1        <= in_chain;
      crc_1          <= crc_in;
      side_1         <= in_side;
      contribution_1 <= contribution;
      first_index_1  <= first_index;
      last_index_1   <= last_index;
      last_lane_1    <= last_lane;
      empty_1        <= ~|mask;
    end
  end

  // SECOND STAGE, ALIGNED CONTRIBUTION AND BYTE COUNT
  logic [COUNT_WIDTH-1:0] count;
  logic [W:0]             fold_select;
  logic [W-1:0]           trail_select;
  logic [31:0][31:0]      trail_row;
  logic [31:0]            aligned;

  assign count = empty_1 ? '0 : COUNT_WIDTH'(last_index_1) - COUNT_WIDTH'(first_index_1) + 1'b1;

  always_comb begin
    for (int entry = 0; entry <= W; entry++)
      fold_select[entry] = count == COUNT_WIDTH'(entry);
    for (int trail = 0; trail < W; trail++)
      trail_select[trail] = last_lane_1[W - 1 - trail];
  end

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      trail_row[row] = '0;
      for (int trail = 0; trail < W; trail++) begin
        if (trail_select[trail])
          trail_row[row] = trail_row[row] | TRAIL_ROWS[trail][row];
      end
      aligned[row] = ^(contribution_1 & trail_row[row]);
    end
  end

  logic                  valid_2;
  logic [31:0]           chain_2;           // one copy a bit, since the select fans out into every row
  logic [31:0]           crc_2;
  logic [SIDE_WIDTH-1:0] side_2;
  logic [31:0]           aligned_2;
  logic [W:0]            fold_select_2;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_2 <= 1'b0;
    else if (advance)
      valid_2 <= valid_1;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      chain_2       <= {32{chain_1}};
      crc_2         <= crc_1;
      side_2        <= side_1;
      aligned_2     <= aligned;
      fold_select_2 <= fold_select;
    end
  end

  // THIRD STAGE, FOLD INTO THE RUNNING REGISTER
  // The running register feeds back here, so this stage holds one matrix, chosen by a
  // registered one-hot count, and one parity per bit.
  logic [31:0]       start_state;
  logic [31:0][31:0] fold_row;
  logic [31:0]       folded;
  logic [31:0]       running;
  logic [31:0]       running_check;     // copy for the residue compare, away from the fold's fan-out

  always_comb begin
    for (int column = 0; column < 32; column++)
      start_state[column] = chain_2[column] ? running[column] : crc_2[column];
  end

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      fold_row[row] = '0;
      for (int entry = 0; entry <= W; entry++) begin
        if (fold_select_2[entry])
          fold_row[row] = fold_row[row] | FOLD_ROWS[entry][row];
      end
      folded[row] = ^(start_state & fold_row[row]) ^ aligned_2[row];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= valid_2;
  end

  always_ff @(posedge clk) begin
    if (advance && valid_2)
      running <= folded;
    if (advance && valid_2)
      running_check <= folded;
    if (advance)
      out_side <= side_2;
  end

  assign crc_out     = running;
  assign out_residue = crc_residue_ok(running_check);

endmodule
