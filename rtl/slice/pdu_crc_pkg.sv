// CRC32C constants and the constant functions that build its matrices.
package pdu_crc_pkg;

  localparam logic [31:0] CRC_POLY    = 32'h82F63B78;  // reflected Castagnoli
  localparam logic [31:0] CRC_INIT    = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hB798B438;  // register after covered bytes and digest

  // Column i is the image of state bit i.
  typedef logic [31:0][31:0] crc_matrix_t;

  // ONE ZERO BYTE, FORWARD AND BACKWARD
  function automatic logic [31:0] crc_forward(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    for (int step = 0; step < 8; step++) begin
      if (next[0])
        next = (next >> 1) ^ CRC_POLY;
      else
        next = next >> 1;
    end
    return next;
  endfunction

  // The top bit of a forward step always equals the bit that was shifted out,
  // because the polynomial has its top bit set.
  function automatic logic [31:0] crc_backward(input logic [31:0] state);
    logic [31:0] previous;
    logic        low;
    previous = state;
    for (int step = 0; step < 8; step++) begin
      low = previous[31];
      if (low)
        previous = previous ^ CRC_POLY;
      previous = {previous[30:0], low};
    end
    return previous;
  endfunction

  // MATRIX ARITHMETIC
  function automatic logic [31:0] crc_apply(input crc_matrix_t matrix, input logic [31:0] state);
    logic [31:0] image;
    image = '0;
    for (int column = 0; column < 32; column++) begin
      if (state[column])
        image = image ^ matrix[column];
    end
    return image;
  endfunction

  function automatic crc_matrix_t crc_compose(input crc_matrix_t outer, input crc_matrix_t inner);
    crc_matrix_t product;
    for (int column = 0; column < 32; column++)
      product[column] = crc_apply(outer, inner[column]);
    return product;
  endfunction

  function automatic crc_matrix_t crc_identity();
    crc_matrix_t matrix;
    for (int column = 0; column < 32; column++)
      matrix[column] = 32'd1 << column;
    return matrix;
  endfunction

  function automatic crc_matrix_t crc_forward_matrix(input crc_matrix_t matrix);
    crc_matrix_t next;
    for (int column = 0; column < 32; column++)
      next[column] = crc_forward(matrix[column]);
    return next;
  endfunction

  function automatic crc_matrix_t crc_backward_matrix(input crc_matrix_t matrix);
    crc_matrix_t previous;
    for (int column = 0; column < 32; column++)
      previous[column] = crc_backward(matrix[column]);
    return previous;
  endfunction

  // Rows suit the hardware, where output bit j is the parity of state & row j.
  function automatic crc_matrix_t crc_rows(input crc_matrix_t matrix);
    crc_matrix_t rows;
    for (int row = 0; row < 32; row++) begin
      for (int column = 0; column < 32; column++)
        rows[row][column] = matrix[column][row];
    end
    return rows;
  endfunction

  function automatic logic crc_residue_ok(input logic [31:0] state);
    return state == CRC_RESIDUE;
  endfunction

endpackage
