module tb_crc;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  logic wide_finished;
  int   wide_errors;
  int   wide_checked;
  logic narrow_finished;
  int   narrow_errors;
  int   narrow_checked;
  logic shift_finished;
  int   shift_errors;
  int   shift_checked;

  crc_update_check #(.W(32)) u_wide (
    .clk      (clk),
    .rst_n    (rst_n),
    .finished (wide_finished),
    .errors   (wide_errors),
    .checked  (wide_checked)
  );

  crc_update_check #(.W(16)) u_narrow (
    .clk      (clk),
    .rst_n    (rst_n),
    .finished (narrow_finished),
    .errors   (narrow_errors),
    .checked  (narrow_checked)
  );

  crc_shift_check u_shift (
    .clk      (clk),
    .rst_n    (rst_n),
    .finished (shift_finished),
    .errors   (shift_errors),
    .checked  (shift_checked)
  );

  // RESULT
  // Too few comparisons count as a failure, so a bench that stops checking cannot pass.
  initial begin
    fork
      wait (wide_finished && narrow_finished && shift_finished);
      repeat (200000) @(posedge clk);
    join_any
    $display("update W=32: %0d results, %0d errors", wide_checked, wide_errors);
    $display("update W=16: %0d results, %0d errors", narrow_checked, narrow_errors);
    $display("shift: %0d results, %0d errors", shift_checked, shift_errors);
    if (!(wide_finished && narrow_finished && shift_finished)) begin
      $display("FAIL: time-out");
      $fatal(1);
    end
    if (wide_errors + narrow_errors + shift_errors != 0 || wide_checked < 1000 || narrow_checked < 1000 || shift_checked < 40) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
