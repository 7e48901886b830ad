// Multiplies a CRC32C state by x^(8*length) mod P, two length bits per cycle.
module pdu_crc_shift
  import pdu_crc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,    // taken only while not busy
  input  logic [15:0] length,   // bytes
  input  logic [31:0] crc_in,
  output logic        busy,
  output logic        done,     // one cycle, crc_out valid
  output logic [31:0] crc_out
);

  localparam int STEPS = 8;

  // Entry [step][digit-1] advances by digit * 4^step bytes. Each step merges two squaring steps.
  typedef crc_matrix_t [2:0] digit_table_t;
  typedef digit_table_t [STEPS-1:0] step_table_t;

  function automatic step_table_t step_rows();
    step_table_t rows;
    crc_matrix_t lower;
    crc_matrix_t upper;
    lower = crc_forward_matrix(crc_identity());
    for (int step = 0; step < STEPS; step++) begin
      upper = crc_compose(lower, lower);
      rows[step][0] = crc_rows(lower);
      rows[step][1] = crc_rows(upper);
      rows[step][2] = crc_rows(crc_compose(upper, lower));
      lower = crc_compose(upper, upper);
    end
    return rows;
  endfunction

  localparam step_table_t STEP_ROWS = step_rows();

  logic [31:0]           state;
  logic [15:0]           remaining;
  logic [STEPS-1:0]      step;   // one-hot
  logic [3:0][STEPS-1:0][2:0] pick;   // matrix of this cycle, one copy for every eight rows
  logic                  last;

  assign last  = ~|remaining[15:2];

  // The matrix select is registered, so the digit decode stays off the product's path. It is
  // one-hot over step and digit, and zero for a zero digit.
  function automatic logic [STEPS-1:0][2:0] pick_of(input logic [STEPS-1:0] at, input logic [1:0] digit);
    logic [STEPS-1:0][2:0] picked;
    for (int index = 0; index < STEPS; index++) begin
      for (int value = 1; value < 4; value++)
        picked[index][value-1] = at[index] && digit == 2'(value);
    end
    return picked;
  endfunction

  // MATRIX OF THIS STEP
  logic [31:0][31:0] step_row;
  logic [31:0]       product;

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      step_row[row] = '0;
      for (int index = 0; index < STEPS; index++) begin
        for (int value = 1; value < 4; value++) begin
          if (pick[row / 8][index][value-1])
            step_row[row] = step_row[row] | STEP_ROWS[index][value-1][row];
        end
      end
      product[row] = ^(state & step_row[row]);
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && last;
      if (start && !busy)
        busy <= 1'b1;
      else if (last)
        busy <= 1'b0;
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      state     <= crc_in;
      remaining <= length;
      step      <= STEPS'(1);
      pick      <= {4{pick_of(STEPS'(1), length[1:0])}};
    end else if (busy) begin
      if (|pick[0])
        state <= product;
      remaining <= remaining >> 2;
      step      <= step << 1;
      pick      <= {4{pick_of(step << 1, remaining[3:2])}};
    end
  end

  assign crc_out = state;

endmodule
