// Ingress FIFO with the launching clock of each synchronizer named for the crossing check.
module ingress_crossings (
  input  logic        core_clk,
  input  logic        rx_clk,
  input  logic        core_rst_n,
  input  logic        gate_rx_rst_n,
  input  logic        rx_rst_n,
  input  logic        gate_open,
  input  logic        pipeline_busy,
  input  logic [3:0]  gate_wptr_sync,
  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic        rx_last,
  input  logic        head_pop,
  input  logic        refuse_valid,
  input  logic [7:0]  refuse_conn,
  input  logic [31:0] refuse_seq,
  input  logic [15:0] refuse_len,
  output logic        rx_ready,
  output logic        rx_refuse_valid,
  output logic [7:0]  rx_refuse_conn,
  output logic [31:0] rx_refuse_seq,
  output logic [15:0] rx_refuse_len,
  output logic        fifo_reset,
  output logic        refuse_ready
);

  // The rx reset pin is a free input of the check, so the step at which it changes already
  // covers both resolutions of its first flop.
  defparam dut.u_core_reset_sync.SOURCE = "core";
  defparam dut.u_core_to_rx.SOURCE = "core";
  defparam dut.u_rx_to_core.SOURCE = "rx";
  defparam dut.u_rx_reset_sync.SOURCE = "pin";

  pdu_ingress #(
    .DATA_BYTES (32)
  ) dut (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         ('0),
    .rx_first        (rx_first),
    .rx_last         (rx_last),
    .rx_bytes        (6'd32),
    .rx_conn         ('0),
    .rx_seq          ('0),
    .rx_refuse_valid (rx_refuse_valid),
    .rx_refuse_conn  (rx_refuse_conn),
    .rx_refuse_seq   (rx_refuse_seq),
    .rx_refuse_len   (rx_refuse_len),
    .gate_wake       (),
    .gate_wptr       (),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .gate_rx_rst_n   (gate_rx_rst_n),
    .gate_open       (gate_open),
    .pipeline_busy   (pipeline_busy),
    .gate_wptr_sync  (gate_wptr_sync),
    .head_valid      (),
    .head_data       (),
    .head_first      (),
    .head_last       (),
    .head_bytes      (),
    .head_conn       (),
    .head_seq        (),
    .head_beat_seq   (),
    .head_nvme       (),
    .head_iscsi      (),
    .head_tag        (),
    .head_pop        (head_pop),
    .fifo_reset      (fifo_reset),
    .refuse_valid    (refuse_valid),
    .refuse_ready    (refuse_ready),
    .refuse_conn     (refuse_conn),
    .refuse_seq      (refuse_seq),
    .refuse_len      (refuse_len)
  );

endmodule
