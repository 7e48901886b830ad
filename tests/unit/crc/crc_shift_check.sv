module crc_shift_check
  import crc_reference_pkg::*;
#(
  parameter int RUNS = 40
) (
  input  logic clk,
  input  logic rst_n,
  output logic finished,
  output int   errors,
  output int   checked
);

  logic        start;
  logic [15:0] length;
  logic [31:0] crc_in;
  logic        busy;
  logic        done;
  logic [31:0] crc_out;

  pdu_crc_shift dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .length  (length),
    .crc_in  (crc_in),
    .busy    (busy),
    .done    (done),
    .crc_out (crc_out)
  );

  // Cycles from start to done: one to load, then one per two length bits, at least one.
  function automatic int expected_cycles(input logic [15:0] bytes);
    int steps;
    steps = 1;
    for (int index = 2; index < 16; index += 2) begin
      if (bytes >> index != 0)
        steps = index / 2 + 1;
    end
    return steps + 1;
  endfunction

  // Starts a shift, offers a second start while busy, and returns the result and its cycle count.
  task automatic shift(input logic [31:0] state, input logic [15:0] bytes, output logic [31:0] result, output int cycles);
    @(negedge clk);
    start  = 1'b1;
    length = bytes;
    crc_in = state;
    @(negedge clk);
    length = ~bytes;
    crc_in = ~state;
    cycles = 1;
    while (!done && cycles < 20) begin
      if (!busy) begin
        $display("shift: busy low before done, length %0d", bytes);
        errors++;
      end
      @(negedge clk);
      cycles++;
    end
    start  = 1'b0;
    result = crc_out;
    @(negedge clk);
    if (done) begin
      $display("shift: done longer than one cycle, length %0d", bytes);
      errors++;
    end
  endtask

  task automatic check(input logic [31:0] state, input logic [15:0] bytes);
    logic [31:0] result;
    logic [31:0] expected;
    int          cycles;
    shift(state, bytes, result, cycles);
    expected = reference_zeros(state, bytes);
    if (result !== expected || cycles != expected_cycles(bytes)) begin
      $display("shift: %08h by %0d bytes gave %08h after %0d cycles, expected %08h after %0d",
               state, bytes, result, cycles, expected, expected_cycles(bytes));
      errors++;
    end
    checked++;
  endtask

  logic [31:0] running;
  logic [31:0] run_crc;
  logic [31:0] merged;
  int          cycles;
  int          width;
  string       head;
  string       tail;

  initial begin
    finished = 1'b0;
    errors   = 0;
    checked  = 0;
    start    = 1'b0;
    length   = '0;
    crc_in   = '0;
    @(posedge rst_n);

    // MERGE OF AN OUT-OF-ORDER RUN, STANDARD CHECK VALUE
    head = "12345";
    tail = "6789";
    running = 32'hFFFFFFFF;
    foreach (head[index])
      running = reference_byte(running, head[index]);
    run_crc = 32'h0;
    foreach (tail[index])
      run_crc = reference_byte(run_crc, tail[index]);
    shift(running, 16'd4, merged, cycles);
    if ((merged ^ run_crc ^ 32'hFFFFFFFF) !== 32'hE3069283) begin
      $display("shift: merged check value %08h", merged ^ run_crc ^ 32'hFFFFFFFF);
      errors++;
    end
    checked++;

    // DIRECTED LENGTHS
    check(32'h12345678, 16'd0);
    check(32'h12345678, 16'd1);
    check(32'hFFFFFFFF, 16'd3);
    check(32'h80000000, 16'd4);
    check(32'h00000001, 16'd16384);
    check(32'hDEADBEEF, 16'd65535);

    // RANDOM LENGTHS OF EVERY SIZE
    for (int run = 0; run < RUNS; run++) begin
      width = $urandom_range(16);
      check($urandom(), 16'($urandom() & ((32'd1 << width) - 1)));
    end

    finished = 1'b1;
  end

endmodule
