// Two-entry register stage of the ev port at the east edge.
module pdu_ev_port (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // QUEUE SIDE
  input  logic         queue_valid,
  output logic         queue_ready,
  input  logic [127:0] queue_data,

  // EV PORT
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [127:0] ev_data
);

  logic         spare_valid;
  logic [127:0] spare_data;
  logic         push;
  logic         load_port;
  logic         spare_next;

  // HANDSHAKES
  // ev_ready reaches only the port register's load and the valid flags, and the ready towards
  // the queue in the spine is a register of its own.
  assign push = queue_valid && queue_ready;
  assign load_port = !ev_valid || ev_ready;
  assign spare_next = !load_port && (spare_valid || push);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ev_valid <= 1'b0;
      spare_valid <= 1'b0;
      queue_ready <= 1'b0;
    end else begin
      ev_valid <= !load_port || spare_valid || push;
      spare_valid <= spare_next;
      queue_ready <= !spare_next;
    end
  end

  // ENTRIES
  always_ff @(posedge core_clk) begin
    if (load_port) begin
      ev_data <= spare_valid ? spare_data : queue_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!spare_valid) begin
      spare_data <= queue_data;
    end
  end

  // The state means nothing from power-up until a reset has reached it, so the assertions wait until
  // the reset has been low on four edges. Only the first two edges can show a low that no pin drove,
  // because the synchronizer's flops power up at any level, and a core reset lasts at least 18
  // cycles. Each low edge shifts a 16-bit mark into a chain and only a full chain counts, so a start
  // from all ones never arms the assertions early and a random one would need at least two places
  // holding the mark. The chain is sampled with the property, because the disable condition reads
  // current values. It feeds the assertions alone and leaves no cell.
  localparam int          MARK_EDGES = 4;
  localparam logic [15:0] RESET_MARK = 16'h5A3C;
  localparam logic [MARK_EDGES-1:0][15:0] MARK_CHAIN = {MARK_EDGES{RESET_MARK}};

  logic [MARK_EDGES-1:0][15:0] reset_mark;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_mark <= {reset_mark[MARK_EDGES-2:0], RESET_MARK};
    end
  end

  // PORT ASSERTIONS
  port_event_held: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    (reset_mark == MARK_CHAIN && ev_valid && !ev_ready) |=> (ev_valid && $stable(ev_data))
  ) else $error("ev_valid or ev_data changed before the event was taken");

  spare_behind_port: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    (reset_mark == MARK_CHAIN && spare_valid) |-> ev_valid
  ) else $error("spare entry held with the port register empty");

endmodule
