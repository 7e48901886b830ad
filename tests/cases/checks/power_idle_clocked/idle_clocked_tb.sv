`timescale 1ns/1ps

// The clock runs through the idle window with every register enabled, so idle power stays high.
module idle_clocked_tb;

  logic core_clk = 1'b0;
  logic rx_clk0 = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic d_in = 1'b0;
  logic q_out;
  real period_ns = 0.709;

  flat_top dut (.*);

  always #(period_ns / 2) core_clk = ~core_clk;
  always #1.28 rx_clk0 = ~rx_clk0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #100;
    $display("FIGURE idle_start_ns 100");
    #200;
    $display("FIGURE idle_end_ns 300");
    $display("FIGURE full_start_ns 300");
    repeat (300) begin
      @(negedge core_clk);
      d_in = $urandom;
    end
    $display("FIGURE full_end_ns %0d", $rtoi($realtime));
    $display("BENCH PASS");
    $finish;
  end

endmodule
