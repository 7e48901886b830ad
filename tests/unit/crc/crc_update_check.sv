module crc_update_check
  import crc_reference_pkg::*;
#(
  parameter int W     = 32,
  parameter int BEATS = 3000
) (
  input  logic clk,
  input  logic rst_n,
  output logic finished,
  output int   errors,
  output int   checked
);

  localparam int LATENCY = 3;

  logic             advance;
  logic             in_valid;
  logic             in_chain;
  logic [31:0]      crc_in;
  logic [8*W-1:0]   data;
  logic [W-1:0]     mask;
  logic [15:0]      in_side;
  logic             out_valid;
  logic [31:0]      crc_out;
  logic             out_residue;
  logic [15:0]      out_side;

  pdu_crc_update #(
    .W          (W),
    .SIDE_WIDTH (16)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .in_valid    (in_valid),
    .in_chain    (in_chain),
    .crc_in      (crc_in),
    .data        (data),
    .mask        (mask),
    .in_side     (in_side),
    .out_valid   (out_valid),
    .crc_out     (crc_out),
    .out_residue (out_residue),
    .out_side    (out_side)
  );

  // REFERENCE MODEL AND SCOREBOARD
  logic [31:0] model_running;
  logic [31:0] expected_crc [$];
  logic [15:0] expected_side [$];
  int          expected_edge [$];
  int          advance_edges;
  logic [15:0] next_side;

  initial begin
    errors        = 0;
    checked       = 0;
    advance_edges = 0;
    model_running = '0;
  end

  function automatic logic [31:0] reference_beat(input logic [31:0] state, input logic [8*W-1:0] bytes, input logic [W-1:0] selected);
    logic [31:0] next;
    next = state;
    for (int lane = 0; lane < W; lane++) begin
      if (selected[lane])
        next = reference_byte(next, bytes[8*lane +: 8]);
    end
    return next;
  endfunction

  always @(posedge clk) begin
    if (rst_n && advance) begin
      if (out_valid) begin
        if (expected_crc.size() == 0) begin
          $display("W=%0d: unexpected result %08h", W, crc_out);
          errors++;
        end else begin
          if (crc_out !== expected_crc[0] || out_side !== expected_side[0] || advance_edges != expected_edge[0]) begin
            $display("W=%0d: beat %0d gave %08h side %0d at edge %0d, expected %08h side %0d at edge %0d",
                     W, expected_side[0], crc_out, out_side, advance_edges,
                     expected_crc[0], expected_side[0], expected_edge[0]);
            errors++;
          end
          if (out_residue !== (expected_crc[0] == 32'hB798B438)) begin
            $display("W=%0d: beat %0d residue flag %b for %08h", W, expected_side[0], out_residue, crc_out);
            errors++;
          end
          void'(expected_crc.pop_front());
          void'(expected_side.pop_front());
          void'(expected_edge.pop_front());
          checked++;
        end
      end
      if (in_valid) begin
        model_running = reference_beat(in_chain ? model_running : crc_in, data, mask);
        expected_crc.push_back(model_running);
        expected_side.push_back(in_side);
        expected_edge.push_back(advance_edges + LATENCY);
      end
      advance_edges++;
    end
  end

  // STIMULUS
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      advance  = 1'b1;
      in_valid = 1'b0;
      in_chain = $urandom();
      crc_in   = $urandom();
      data     = {W{8'hA5}};
      mask     = $urandom();
    end
  endtask

  task automatic send(input logic chain, input logic [31:0] start, input logic [8*W-1:0] bytes, input logic [W-1:0] selected);
    @(negedge clk);
    advance  = 1'b1;
    in_valid = 1'b1;
    in_chain = chain;
    crc_in   = start;
    data     = bytes;
    mask     = selected;
    in_side  = next_side;
    next_side++;
  endtask

  // Places text so that its first character lands on lane first.
  function automatic logic [8*W-1:0] place(input string text, input int first);
    logic [8*W-1:0] bytes;
    bytes = {W{8'h5A}};
    for (int index = 0; index < text.len(); index++)
      bytes[8*(first+index) +: 8] = text[index];
    return bytes;
  endfunction

  function automatic logic [W-1:0] lanes(input int first, input int count);
    logic [W-1:0] selected;
    selected = '0;
    for (int lane = first; lane < first + count; lane++)
      selected[lane] = 1'b1;
    return selected;
  endfunction

  task automatic expect_state(input string name, input logic [31:0] expected);
    idle(LATENCY + 1);
    if (crc_out !== expected) begin
      $display("W=%0d: %s gave %08h, expected %08h", W, name, crc_out, expected);
      errors++;
    end
  endtask

  logic [W-1:0] random_mask;
  int           first;
  int           count;
  int           choice;

  initial begin
    finished  = 1'b0;
    next_side = '0;
    advance   = 1'b1;
    in_valid  = 1'b0;
    in_chain  = 1'b0;
    crc_in    = '0;
    data      = '0;
    mask      = '0;
    in_side   = '0;
    @(posedge rst_n);

    // DIRECTED, STANDARD CHECK VALUE
    send(1'b0, 32'hFFFFFFFF, place("123456789", 0), lanes(0, 9));
    expect_state("check value at lane 0", 32'hE3069283 ^ 32'hFFFFFFFF);

    send(1'b0, 32'hFFFFFFFF, place("123456789", W - 9), lanes(W - 9, 9));
    expect_state("check value at the last lane", 32'hE3069283 ^ 32'hFFFFFFFF);

    send(1'b0, 32'hFFFFFFFF, place("1234", W - 4), lanes(W - 4, 4));
    send(1'b1, 32'h0, place("567", 0), lanes(0, 3));
    send(1'b1, 32'h0, place("", 0), '0);
    send(1'b1, 32'h0, place("89", 5), lanes(5, 2));
    expect_state("check value over four beats", 32'hE3069283 ^ 32'hFFFFFFFF);

    send(1'b0, 32'hFFFFFFFF, place("12345", 3), lanes(3, 5));
    idle(1);
    @(negedge clk);
    advance  = 1'b0;
    in_valid = 1'b1;
    @(negedge clk);
    send(1'b1, 32'h0, place("6789", 1), lanes(1, 4));
    expect_state("check value across a bubble and a hold", 32'hE3069283 ^ 32'hFFFFFFFF);

    // DIRECTED, RESIDUE
    send(1'b0, 32'hFFFFFFFF, place("123456789\x83\x92\x06\xE3", 2), lanes(2, 13));
    expect_state("residue in one beat", 32'hB798B438);
    if (out_residue !== 1'b1) begin
      $display("W=%0d: residue flag low", W);
      errors++;
    end

    send(1'b0, 32'hFFFFFFFF, place("123456789\x83\x92", W - 11), lanes(W - 11, 11));
    send(1'b1, 32'h0, place("\x06\xE3", 0), lanes(0, 2));
    expect_state("residue across two beats", 32'hB798B438);

    // RANDOM BEATS
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      advance  = ($urandom_range(99) < 85);
      in_valid = ($urandom_range(99) < 80);
      in_chain = ($urandom_range(99) < 85);
      crc_in   = ($urandom_range(1) != 0) ? 32'hFFFFFFFF : $urandom();
      for (int word = 0; word < 2 * W / 8; word++)
        data[32*word +: 32] = $urandom();
      choice = $urandom_range(99);
      if (choice < 10) begin
        first = 0;
        count = W;
      end else if (choice < 15) begin
        first = $urandom_range(W - 1);
        count = 0;
      end else begin
        first = $urandom_range(W - 1);
        count = $urandom_range(W - first);
      end
      random_mask = lanes(first, count);
      mask        = random_mask;
      in_side     = next_side;
      if (in_valid && advance)
        next_side++;

      // Digest of the state so far, so the residue flag is exercised.
      if (choice >= 90 && first <= W - 4) begin
        in_chain = 1'b1;
        mask     = lanes(first, 4);
        data[8*first +: 32] = model_running ^ 32'hFFFFFFFF;
      end
    end
    idle(LATENCY + 2);

    if (expected_crc.size() != 0) begin
      $display("W=%0d: %0d results never came out", W, expected_crc.size());
      errors++;
    end
    finished = 1'b1;
  end

endmodule
