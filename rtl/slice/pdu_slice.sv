// One receive slice: ingress FIFO, framing pipeline, placement, events and the slice's host register window.
module pdu_slice
  import pdu_slice_pkg::*;
#(
  parameter int DATA_BYTES = 16
) (
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         gate_rx_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out,

  // RX PORT
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic         rx_first,
  input  logic         rx_last,
  input  logic [5:0]   rx_bytes,
  input  logic [7:0]   rx_conn,
  input  logic [31:0]  rx_seq,
  output logic         rx_refuse_valid,
  output logic [7:0]   rx_refuse_conn,
  output logic [31:0]  rx_refuse_seq,
  output logic [15:0]  rx_refuse_len,

  // PLACEMENT
  output logic         pl_valid,
  input  logic         pl_ready,
  output logic [63:0]  pl_addr,
  output logic [255:0] pl_data,
  output logic [31:0]  pl_be,

  // CONTEXT AND POOL SRAMS
  output logic         ctx_ce,
  output logic         ctx_we,
  output logic [7:0]   ctx_addr,
  output logic [191:0] ctx_wdata,
  input  logic [191:0] ctx_rdata,
  output logic         pool_ce,
  output logic         pool_we,
  output logic [5:0]   pool_addr,
  output logic [511:0] pool_wdata,
  input  logic [511:0] pool_rdata,

  // TAG UNIT
  output logic         tag_req,
  output logic [10:0]  tag_req_tag,
  output logic [7:0]   tag_req_conn,
  input  logic         tag_resp,
  input  logic         tag_resp_hit,
  input  logic [63:0]  tag_resp_addr,
  input  logic [31:0]  tag_resp_len,
  input  logic         tag_fence_req,
  input  logic [10:0]  tag_fence_tag,
  output logic         tag_fence_ack,

  // EVENTS
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [31:0]  ev_data,
  output logic         ev_last,

  // HOST WINDOW
  input  logic         host_req,
  input  logic         host_we,
  input  logic [7:0]   host_addr,
  input  logic [31:0]  host_wdata,
  output logic         host_ack,
  output logic [31:0]  host_rdata,

  // CLOCK GATE CONTROL
  output logic         gate_wake,
  output logic [3:0]   gate_wptr,
  input  logic [3:0]   gate_wptr_sync,
  output logic         gate_busy,
  output logic         gate_swept,
  input  logic         gate_open
);

  if (DATA_BYTES != 16 && DATA_BYTES != 32) begin : g_bad_width
    $error("pdu_slice supports DATA_BYTES of 16 or 32 only");
  end

  localparam int W = DATA_BYTES;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // The reset input is registered once here, so its fan-out tree starts inside the slice.
  logic rst_n;

  always_ff @(posedge core_clk)
    rst_n <= core_rst_n;

  // gate_open crosses the whole die from the top's controller, so it is registered here before its
  // fan-out. It then opens the ports one cycle later, which only start-up sees.
  logic ports_open;

  always_ff @(posedge core_clk)
    ports_open <= gate_open;

  // INGRESS
  logic           head_valid;
  logic [8*W-1:0] head_data;
  logic           head_first;
  logic           head_last;
  logic [5:0]     head_bytes;
  logic [7:0]     head_conn;
  logic [31:0]    head_seq;
  logic [31:0]    head_beat_seq;
  logic           head_nvme;
  logic           head_iscsi;
  logic [10:0]    head_tag;
  logic           head_pop;
  logic           head_read;
  logic           fifo_reset;
  logic           pipeline_busy;
  logic           refuse_valid;
  logic           refuse_ready;
  logic [7:0]     refuse_conn;
  logic [31:0]    refuse_seq;
  logic [15:0]    refuse_len;

  pdu_ingress #(
    .DATA_BYTES (W)
  ) u_ingress (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_first        (rx_first),
    .rx_last         (rx_last),
    .rx_bytes        (rx_bytes),
    .rx_conn         (rx_conn),
    .rx_seq          (rx_seq),
    .rx_refuse_valid (rx_refuse_valid),
    .rx_refuse_conn  (rx_refuse_conn),
    .rx_refuse_seq   (rx_refuse_seq),
    .rx_refuse_len   (rx_refuse_len),
    .gate_wake       (gate_wake),
    .gate_wptr       (gate_wptr),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .gate_rx_rst_n   (gate_rx_rst_n),
    .gate_open       (ports_open),
    .pipeline_busy   (pipeline_busy),
    .gate_wptr_sync  (gate_wptr_sync),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_bytes      (head_bytes),
    .head_conn       (head_conn),
    .head_seq        (head_seq),
    .head_beat_seq   (head_beat_seq),
    .head_nvme       (head_nvme),
    .head_iscsi      (head_iscsi),
    .head_tag        (head_tag),
    .head_pop        (head_pop),
    .fifo_reset      (fifo_reset),
    .refuse_valid    (refuse_valid),
    .refuse_ready    (refuse_ready),
    .refuse_conn     (refuse_conn),
    .refuse_seq      (refuse_seq),
    .refuse_len      (refuse_len)
  );

  // HOST WINDOW REGISTERS
  logic [7:0]  window_conn;
  logic [31:0] window_seq;
  logic [2:0]  window_flags;
  logic [63:0] ring_base;
  logic [3:0]  ring_slots_log2;
  logic [12:0] ring_cons;
  logic [12:0] ring_prod;
  logic        ring_dropped;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic        cmd_done;
  logic [191:0] cmd_row;
  logic        cmd_cut;
  logic [11:0] cmd_cut_slot;
  logic        cmd_cut_protocol;
  logic        cut_pending;
  logic [191:0] read_row;
  logic [2:0]  count_index;
  logic [31:0] count_value;

  // CONTEXT
  logic                    a_space;
  logic                    a_land_ready;
  logic                    r_valid;
  logic [8*W-1:0]          r_data;
  logic                    r_first;
  logic                    r_last;
  logic [5:0]              r_bytes;
  logic [7:0]              r_conn;
  logic [31:0]             r_seq;
  logic                    r_load;
  logic [191:0]            r_row;
  logic                    r_bypass;
  logic                    r_slot_hit;
  logic [5:0]              r_held;
  logic [5:0]              r_slot;
  logic                    r_spare_ok;
  logic [5:0]              r_spare;
  logic [5:0][7:0]         r_early;
  logic [5:0]              r_held_past;
  logic [1:0]              r_tag_in;
  logic                    r_token;
  logic                    head_token;
  logic                    r_take;
  logic                    commit_valid;
  logic                    commit_write;
  logic                    commit_refused;
  logic [7:0]              commit_conn;
  logic [191:0]            commit_row;
  logic                    commit_own;
  logic [5:0]              commit_slot;
  logic [5:0]              commit_held;
  logic                    commit_free;
  logic                    commit_spare;
  logic [5:0]              commit_spare_slot;
  logic                    commit_ready;
  logic                    kill_valid;
  logic [7:0]              kill_conn;
  logic                    abort_retire;
  logic                    abort_spare;
  logic [5:0]              abort_spare_slot;
  logic                    abort_deferred;
  logic                    head_closed;    // FIFO reset or its abort still to retire
  logic                    pool_write;
  logic [5:0]              pool_write_slot;
  logic [511:0]            pool_write_data;
  logic                    pl_empty;
  logic                    context_busy;
  logic                    segments_busy;

  pdu_context #(
    .DATA_BYTES (W)
  ) u_context (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .gate_open         (ports_open),
    .gate_swept        (gate_swept),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_first        (head_first),
    .head_last         (head_last),
    .head_bytes        (head_bytes),
    .head_conn         (head_conn),
    .head_seq          (head_seq),
    .head_beat_seq     (head_beat_seq),
    .head_pop          (head_pop),
    .head_read         (head_read),
    .head_token        (head_token),
    .fifo_reset        (head_closed),
    .ctx_ce            (ctx_ce),
    .ctx_we            (ctx_we),
    .ctx_addr          (ctx_addr),
    .ctx_wdata         (ctx_wdata),
    .pool_ce           (pool_ce),
    .pool_we           (pool_we),
    .pool_addr         (pool_addr),
    .pool_wdata        (pool_wdata),
    .a_space           (a_space),
    .a_land_ready      (a_land_ready),
    .r_valid           (r_valid),
    .r_data            (r_data),
    .r_first           (r_first),
    .r_last            (r_last),
    .r_bytes           (r_bytes),
    .r_conn            (r_conn),
    .r_seq             (r_seq),
    .r_load            (r_load),
    .r_row             (r_row),
    .r_bypass          (r_bypass),
    .r_slot_hit        (r_slot_hit),
    .r_held            (r_held),
    .r_slot            (r_slot),
    .r_spare_ok        (r_spare_ok),
    .r_spare           (r_spare),
    .r_early           (r_early),
    .r_held_past       (r_held_past),
    .r_tag_in          (r_tag_in),
    .r_take            (r_take),
    .r_token           (r_token),
    .commit_valid      (commit_valid),
    .commit_write      (commit_write),
    .commit_refused    (commit_refused),
    .commit_conn       (commit_conn),
    .commit_row        (commit_row),
    .commit_own        (commit_own),
    .commit_slot       (commit_slot),
    .commit_held       (commit_held),
    .commit_free       (commit_free),
    .commit_spare      (commit_spare),
    .commit_spare_slot (commit_spare_slot),
    .commit_ready      (commit_ready),
    .kill_valid        (kill_valid),
    .kill_conn         (kill_conn),
    .abort_retire      (abort_retire),
    .abort_spare       (abort_spare),
    .abort_spare_slot  (abort_spare_slot),
    .pool_write        (pool_write),
    .pool_write_slot   (pool_write_slot),
    .pool_write_data   (pool_write_data),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_conn          (window_conn),
    .cmd_seq           (window_seq),
    .cmd_flags         (window_flags),
    .cmd_drained       (pl_empty && !cut_pending),
    .cmd_done          (cmd_done),
    .cmd_row           (cmd_row),
    .cmd_cut           (cmd_cut),
    .cmd_cut_slot      (cmd_cut_slot),
    .cmd_cut_protocol  (cmd_cut_protocol),
    .ctx_rdata         (ctx_rdata),
    .busy              (context_busy),
    .segments_busy     (segments_busy)
  );

  // ALIGNER
  logic                    a_valid;
  logic [8*W-1:0]          a_data;
  logic [1:0][8*W-1:0]     a_entries;
  logic                    a_side;
  logic                    a_first;
  logic                    a_last;
  logic [5:0]              a_bytes;
  logic [7:0]              a_conn;
  logic [31:0]             a_seq;
  logic                    a_load;
  logic                    a_spare_ok;
  logic [5:0]              a_spare;
  logic                    a_owned;
  logic [5:0]              a_owned_slot;
  logic                    a_done;
  logic                    land;
  logic                    land_copy;
  logic [191:0]            land_row;
  logic [511:0]            land_pool;
  logic [5:0]              land_held;
  logic                    land_ok;
  logic [5:0]              rotate;
  logic [63:0][7:0]        view;

  pdu_aligner #(
    .DATA_BYTES (W)
  ) u_aligner (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .r_take        (r_take),
    .r_data        (r_data),
    .r_first       (r_first),
    .r_last        (r_last),
    .r_bytes       (r_bytes),
    .r_conn        (r_conn),
    .r_seq         (r_seq),
    .r_load        (r_load),
    .r_row         (r_row),
    .r_slot_hit    (r_slot_hit),
    .r_held        (r_held),
    .r_slot        (r_slot),
    .r_spare_ok    (r_spare_ok),
    .r_spare       (r_spare),
    .pool_rdata    (pool_rdata),
    .a_space       (a_space),
    .a_land_ready  (a_land_ready),
    .land_ok       (land_ok),
    .a_valid       (a_valid),
    .a_data        (a_data),
    .a_entries     (a_entries),
    .a_side        (a_side),
    .a_first       (a_first),
    .a_last        (a_last),
    .a_bytes       (a_bytes),
    .a_conn        (a_conn),
    .a_seq         (a_seq),
    .a_load        (a_load),
    .a_spare_ok    (a_spare_ok),
    .a_spare       (a_spare),
    .a_owned       (a_owned),
    .a_owned_slot  (a_owned_slot),
    .a_done        (a_done),
    .land          (land),
    .land_copy     (land_copy),
    .land_row      (land_row),
    .land_pool     (land_pool),
    .land_held     (land_held),
    .rotate        (rotate),
    .view          (view)
  );

  // FRAMER
  logic                    hold;
  logic                    hold_record;
  logic                    hold_header;
  logic                    hold_data;
  logic                    abort_request;
  logic                    abort_event;
  logic [7:0]              abort_conn;
  logic [31:0]             abort_seq;
  logic [15:0]             abort_length;
  logic                    abort_protocol;
  logic                    header_taken;
  logic [511:0]            header_bytes;
  logic                    prefetch_valid;
  logic [7:0]              prefetch_conn;
  logic [10:0]             prefetch_tag;
  logic                    m_valid;
  logic [8*W-1:0]          m_data;
  logic [W-1:0]            m_header_mask;
  logic [W-1:0]            m_data_mask;
  logic [5:0]              m_place_first;
  logic [5:0]              m_place_count;
  logic [21:0]             m_data_after;
  logic [1:0]              m_header_select;
  logic [1:0]              m_data_select;
  logic [31:0]             m_header_crc;
  logic [31:0]             m_data_crc;
  cut_t                    m_cut;
  logic                    framer_busy;

  // RX RESET ABORT
  // The hold can end while R or the aligner still has pieces popped before it, such as a first
  // piece waiting behind an earlier segment of its connection. The abort is then deferred
  // until they are framed, and the head stays closed until the abort has retired, so no new
  // segment enters the flight table in the same cycle.
  assign abort_request = (fifo_reset || abort_deferred) && !r_valid && !a_valid;
  assign head_closed = fifo_reset || abort_deferred || abort_retire;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      abort_deferred <= 1'b0;
    else
      abort_deferred <= (fifo_reset || abort_deferred) && (r_valid || a_valid);
  end

  logic         merge_done;
  logic         merge_end;
  logic [31:0]  merge_crc;
  logic         cmd_rewrite;   // an open or close has written a context

  assign cmd_rewrite = cmd_done && cmd_op != 2'd3;

  pdu_framer #(
    .DATA_BYTES (W)
  ) u_framer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .hold             (hold),
    .hold_record      (hold_record),
    .a_valid          (a_valid),
    .a_data           (a_data),
    .a_entries        (a_entries),
    .a_side           (a_side),
    .a_first          (a_first),
    .a_last           (a_last),
    .a_bytes          (a_bytes),
    .a_conn           (a_conn),
    .a_seq            (a_seq),
    .a_load           (a_load),
    .land             (land),
    .land_copy        (land_copy),
    .land_row         (land_row),
    .land_pool        (land_pool),
    .land_held        (land_held),
    .land_ok          (land_ok),
    .a_spare_ok       (a_spare_ok),
    .a_spare          (a_spare),
    .a_owned          (a_owned),
    .a_owned_slot     (a_owned_slot),
    .a_done           (a_done),
    .rotate           (rotate),
    .view             (view),
    .kill_valid       (kill_valid),
    .kill_conn        (kill_conn),
    .abort_request    (abort_request),
    .abort_retire     (abort_retire),
    .abort_spare      (abort_spare),
    .abort_spare_slot (abort_spare_slot),
    .abort_event      (abort_event),
    .abort_conn       (abort_conn),
    .abort_seq        (abort_seq),
    .abort_length     (abort_length),
    .abort_protocol   (abort_protocol),
    .merge_end        (merge_end),
    .merge_crc        (merge_crc),
    .header_taken     (header_taken),
    .header_bytes     (header_bytes),
    .ring_cons        (ring_cons),
    .ring_slots_log2  (ring_slots_log2),
    .ring_dropped     (ring_dropped),
    .cmd_rewrite      (cmd_rewrite),
    .cmd_conn         (window_conn),
    .pool_write       (pool_write),
    .pool_write_slot  (pool_write_slot),
    .pool_write_data  (pool_write_data),
    .prefetch_valid   (prefetch_valid),
    .prefetch_conn    (prefetch_conn),
    .prefetch_tag     (prefetch_tag),
    .m_valid          (m_valid),
    .m_data           (m_data),
    .m_header_mask    (m_header_mask),
    .m_data_mask      (m_data_mask),
    .m_place_first    (m_place_first),
    .m_place_count    (m_place_count),
    .m_data_after     (m_data_after),
    .m_header_select  (m_header_select),
    .m_data_select    (m_data_select),
    .m_header_crc     (m_header_crc),
    .m_data_crc       (m_data_crc),
    .m_cut            (m_cut),
    .busy             (framer_busy)
  );

  // DIGEST
  logic         d_valid;
  logic         d_place_valid;
  logic [255:0] d_place_data;
  logic [5:0]   d_place_count;
  logic [21:0]  d_data_after;
  cut_t         d_cut;
  logic [31:0]  d_header_crc;
  logic         d_header_good;
  logic [31:0]  d_data_crc;
  logic         d_data_good;
  logic         merge_start;
  logic [15:0]  merge_length;
  logic [31:0]  merge_crc_in;
  logic [31:0]  merge_run_crc;
  logic         digest_busy;

  pdu_digest #(
    .DATA_BYTES (W)
  ) u_digest (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .hold_header     (hold_header),
    .hold_data       (hold_data),
    .m_valid         (m_valid),
    .m_data          (m_data),
    .m_header_mask   (m_header_mask),
    .m_data_mask     (m_data_mask),
    .m_place_first   (m_place_first),
    .m_place_count   (m_place_count),
    .m_data_after    (m_data_after),
    .m_header_select (m_header_select),
    .m_data_select   (m_data_select),
    .m_header_crc    (m_header_crc),
    .m_data_crc      (m_data_crc),
    .m_cut           (m_cut),
    .merge_start     (merge_start),
    .merge_length    (merge_length),
    .merge_crc_in    (merge_crc_in),
    .merge_run_crc   (merge_run_crc),
    .merge_done      (merge_done),
    .merge_crc       (merge_crc),
    .d_valid         (d_valid),
    .d_place_valid   (d_place_valid),
    .d_place_data    (d_place_data),
    .d_place_count   (d_place_count),
    .d_data_after    (d_data_after),
    .d_cut           (d_cut),
    .d_header_crc    (d_header_crc),
    .d_header_good   (d_header_good),
    .d_data_crc      (d_data_crc),
    .d_data_good     (d_data_good),
    .busy            (digest_busy)
  );

  // PLACER
  logic         early_valid;
  logic [191:0] early_row;
  logic         event_valid;
  logic [127:0] event_data;
  logic         event_wait;
  logic [15:0]  event_ticket;
  logic         event_room;
  logic [7:0]   count_bump;
  logic         pl_handshake;
  logic         placer_busy;

  // The early lookup reads the SRAM row only; a row from the write buffer waits for the framer.
  assign early_valid = r_take && r_load && !r_bypass;
  assign early_row = ctx_rdata;

  pdu_placer u_placer (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .hold              (hold),
    .hold_record       (hold_record),
    .hold_header       (hold_header),
    .hold_data         (hold_data),
    .d_valid           (d_valid),
    .d_place_valid     (d_place_valid),
    .d_cut             (d_cut),
    .d_place_data      (d_place_data),
    .d_place_count     (d_place_count),
    .d_data_after      (d_data_after),
    .d_header_crc      (d_header_crc),
    .d_header_good     (d_header_good),
    .d_data_crc        (d_data_crc),
    .d_data_good       (d_data_good),
    .merge_start       (merge_start),
    .merge_length      (merge_length),
    .merge_crc_in      (merge_crc_in),
    .merge_run_crc     (merge_run_crc),
    .merge_done        (merge_done),
    .merge_end         (merge_end),
    .merge_crc         (merge_crc),
    .early_valid       (early_valid),
    .early_conn        (r_conn),
    .early_row         (early_row),
    .early_held_past   (r_held_past),
    .early_tag_in      (r_tag_in),
    .early_piece       (r_early),
    .early_pool        (pool_rdata[159:0]),
    .early_take        (r_take),
    .early_first       (r_first),
    .early_token       (r_token),
    .early_seq         (r_seq),
    .early_spare_ok    (r_spare_ok),
    .spec_valid        (head_read),
    .spec_conn         (head_conn),
    .spec_token        (head_token),
    .spec_flush        (fifo_reset),
    .spec_nvme         (head_nvme),
    .spec_iscsi        (head_iscsi),
    .spec_tag          (head_tag),
    .prefetch_valid    (prefetch_valid),
    .prefetch_conn     (prefetch_conn),
    .prefetch_tag      (prefetch_tag),
    .tag_req           (tag_req),
    .tag_req_tag       (tag_req_tag),
    .tag_req_conn      (tag_req_conn),
    .tag_resp          (tag_resp),
    .tag_resp_hit      (tag_resp_hit),
    .tag_resp_addr     (tag_resp_addr),
    .tag_resp_len      (tag_resp_len),
    .tag_fence_req     (tag_fence_req),
    .tag_fence_tag     (tag_fence_tag),
    .tag_fence_ack     (tag_fence_ack),
    .ring_base         (ring_base),
    .ring_slots_log2   (ring_slots_log2),
    .ring_cons         (ring_cons),
    .ring_prod         (ring_prod),
    .ring_dropped      (ring_dropped),
    .header_bytes      (header_bytes),
    .header_taken      (header_taken),
    .pl_valid          (pl_valid),
    .pl_ready          (pl_ready),
    .pl_addr           (pl_addr),
    .pl_data           (pl_data),
    .pl_be             (pl_be),
    .pl_empty          (pl_empty),
    .pl_handshake      (pl_handshake),
    .commit_valid      (commit_valid),
    .commit_write      (commit_write),
    .commit_refused    (commit_refused),
    .commit_conn       (commit_conn),
    .commit_row        (commit_row),
    .commit_own        (commit_own),
    .commit_slot       (commit_slot),
    .commit_held       (commit_held),
    .commit_free       (commit_free),
    .commit_spare      (commit_spare),
    .commit_spare_slot (commit_spare_slot),
    .commit_ready      (commit_ready),
    .kill_valid        (kill_valid),
    .kill_conn         (kill_conn),
    .refuse_valid      (refuse_valid),
    .refuse_ready      (refuse_ready),
    .refuse_conn       (refuse_conn),
    .refuse_seq        (refuse_seq),
    .refuse_len        (refuse_len),
    .event_valid       (event_valid),
    .event_data        (event_data),
    .event_wait        (event_wait),
    .event_ticket      (event_ticket),
    .event_room        (event_room),
    .count_bump        (count_bump),
    .busy              (placer_busy)
  );

  // EVENTS
  logic events_busy;
  logic closed_event;

  assign closed_event = cmd_done && cmd_op == 2'd2;

  pdu_slice_events u_events (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .event_valid    (event_valid),
    .event_data     (event_data),
    .event_wait     (event_wait),
    .event_room     (event_room),
    .count_bump     (count_bump),
    .event_ticket   (event_ticket),
    .pl_handshake   (pl_handshake),
    .abort_event    (abort_event),
    .abort_conn     (abort_conn),
    .abort_seq      (abort_seq),
    .abort_length   (abort_length),
    .abort_protocol (abort_protocol),
    .closed_event   (closed_event),
    .closed_conn    (window_conn),
    .cut_event      (cmd_cut),
    .cut_conn       (window_conn),
    .cut_slot       (cmd_cut_slot),
    .cut_protocol   (cmd_cut_protocol),
    .cut_pending    (cut_pending),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_data        (ev_data),
    .ev_last        (ev_last),
    .count_index    (count_index),
    .count_value    (count_value),
    .busy           (events_busy)
  );

  // HOST WINDOW
  // The request is a cfg_clk register timed into this domain, so it is used without a synchronizer.
  logic        access;
  logic [31:0] read_value;

  assign access = host_req && !host_ack;
  assign count_index = host_addr[4:2];

  always_comb begin
    read_value = '0;
    case (host_addr)
      8'h00: read_value = {24'd0, window_conn};
      8'h04: read_value = {31'd0, cmd_valid};
      8'h08: read_value = window_seq;
      8'h0C: read_value = {29'd0, window_flags};
      8'h10: read_value = read_row[31:0];
      8'h14: read_value = read_row[63:32];
      8'h18: read_value = read_row[95:64];
      8'h1C: read_value = read_row[127:96];
      8'h20: read_value = read_row[159:128];
      8'h24: read_value = read_row[191:160];
      8'h40: read_value = {ring_base[31:8], 8'd0};
      8'h44: read_value = ring_base[63:32];
      8'h48: read_value = {28'd0, ring_slots_log2};
      8'h4C: read_value = {19'd0, ring_prod};
      8'h50: read_value = {19'd0, ring_cons};
      8'h80, 8'h84, 8'h88, 8'h8C, 8'h90, 8'h94, 8'h98, 8'h9C: read_value = count_value;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      host_ack <= 1'b0;
      window_conn <= '0;
      window_seq <= '0;
      window_flags <= '0;
      ring_base <= '0;
      ring_slots_log2 <= 4'd1;
      ring_cons <= '0;
      cmd_valid <= 1'b0;
      cmd_op <= '0;
      read_row <= '0;
    end else begin
      host_ack <= host_req;
      if (cmd_done)
        cmd_valid <= 1'b0;
      if (cmd_done && cmd_op == 2'd3)
        read_row <= cmd_row;
      if (access && host_we) begin
        case (host_addr)
          8'h00: window_conn <= host_wdata[7:0];
          8'h04: begin
            if (!cmd_valid && host_wdata[31:2] == 30'd0 && host_wdata[1:0] != 2'd0) begin
              cmd_valid <= 1'b1;
              cmd_op <= host_wdata[1:0];
            end
          end
          8'h08: window_seq <= host_wdata;
          8'h0C: window_flags <= host_wdata[2:0];
          8'h40: ring_base[31:8] <= host_wdata[31:8];
          8'h44: ring_base[63:32] <= host_wdata;
          8'h48: ring_slots_log2 <= host_wdata[3:0] == 4'd0 ? 4'd1 : host_wdata[3:0] > 4'd12 ? 4'd12 : host_wdata[3:0];
          8'h50: ring_cons <= host_wdata[12:0];
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (access)
      host_rdata <= read_value;
  end

  // GATE CONTROL
  always_ff @(posedge core_clk) begin
    pipeline_busy <= segments_busy || framer_busy || digest_busy || placer_busy;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      gate_busy <= 1'b1;
    else
      gate_busy <= context_busy || framer_busy || digest_busy || placer_busy || events_busy || cmd_valid || host_req || host_ack;
  end

endmodule
