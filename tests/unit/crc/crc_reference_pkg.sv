package crc_reference_pkg;

  function automatic logic [31:0] reference_byte(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] next;
    next = state ^ {24'd0, value};
    for (int step = 0; step < 8; step++) begin
      if (next[0])
        next = (next >> 1) ^ 32'h82F63B78;
      else
        next = next >> 1;
    end
    return next;
  endfunction

  function automatic logic [31:0] reference_zeros(input logic [31:0] state, input int count);
    logic [31:0] next;
    next = state;
    for (int index = 0; index < count; index++)
      next = reference_byte(next, 8'd0);
    return next;
  endfunction

endpackage
