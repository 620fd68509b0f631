// Rotorua-UDE top

module rotorua_ude #(
  parameter REPLICA_CONTEXTS = 10
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  input  wire         wr_valid,
  output wire         wr_ready,
  input  wire [127:0] wr_data,

  output wire         fill_req_valid,
  input  wire         fill_req_ready,
  output wire [23:0]  fill_req_ah,
  input  wire         fill_valid,
  output wire         fill_ready,
  input  wire [23:0]  fill_ah,
  input  wire [255:0] fill_data,

  input  wire         db_valid,
  output wire         db_ready,
  input  wire [7:0]   db_qp,
  input  wire [15:0]  db_prod_index,

  output wire         dma_valid,
  input  wire         dma_ready,
  output wire [255:0] dma_data,
  output wire [7:0]   dma_qp,
  output wire [15:0]  dma_wqe_index,
  output wire [15:0]  dma_offset,
  output wire [5:0]   dma_bytes,
  output wire         dma_last,

  output wire         cq_valid,
  output wire [255:0] cq_data,
  input  wire         cq_credit,
  output wire         cq_active,

  input  wire         ring_in_valid,
  input  wire [95:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [95:0]  ring_out_data,

  output wire         tx_tvalid,
  input  wire         tx_tready,
  output wire [255:0] tx_tdata,
  output wire [31:0]  tx_tkeep,
  output wire         tx_tlast,
  output wire [40:0]  tx_tuser,

  input  wire         rx_tvalid,
  output wire         rx_tready,
  input  wire [255:0] rx_tdata,
  input  wire [31:0]  rx_tkeep,
  input  wire         rx_tlast,
  input  wire [2:0]   rx_tuser
);

  // Header jobs in flight between the cache and the TX stream
  localparam HEADER_JOBS = 3;

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // Resets
  wire core_reset;
  wire ring_reset;

  ude_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .reset     (core_reset)
  );

  ude_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .reset     (ring_reset)
  );

  // Register bus
  wire         control_enable;
  wire         reg_write;
  wire [15:0]  reg_addr;
  wire [63:0]  reg_wdata;
  wire         ctx_reg_valid;
  wire         ctx_reg_done;
  wire [63:0]  ctx_reg_rdata;
  wire         idx_reg_valid;
  wire         idx_reg_done;
  wire [63:0]  idx_reg_rdata;
  wire         mcast_reg_valid;
  wire         mcast_reg_done;
  wire [63:0]  mcast_reg_rdata;
  wire         ah_reg_valid;
  wire         ah_reg_done;

  // Counter events
  wire         ev_rx_packet;
  wire [1:0]   ev_drop_bad_packet;
  wire         ev_drop_unknown_group;
  wire         ev_drop_bad_qp;
  wire         ev_drop_pkey;
  wire         ev_drop_qkey;
  wire         ev_drop_no_buffer;
  wire [1:0]   ev_length_error;
  wire         ev_replica_delivered;
  wire         ev_tx_header;
  wire         ev_tx_dropped;
  wire         ev_fill_discarded;
  wire         ev_loopback_skip;

  // Work request intake
  wire         intake_hold;
  wire         req_valid;
  wire         req_ready;
  wire [7:0]   req_qp;
  wire [23:0]  req_ah;
  wire [23:0]  req_dest_qpn;
  wire [31:0]  req_qkey;
  wire [15:0]  req_length;
  wire [15:0]  req_wqe;
  wire         req_solicited;

  ude_wr_intake u_wr_intake (
    .clk           (clk),
    .reset         (core_reset),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .enable        (control_enable),
    .hold          (intake_hold),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_qp        (req_qp),
    .req_ah        (req_ah),
    .req_dest_qpn  (req_dest_qpn),
    .req_qkey      (req_qkey),
    .req_length    (req_length),
    .req_wqe       (req_wqe),
    .req_solicited (req_solicited)
  );

  // QP context
  wire         rctx_rd_valid;
  wire [7:0]   rctx_rd_qp;
  wire         rctx_rd_ready;
  wire [127:0] rctx_rd_data;
  wire         sctx_rd_valid;
  wire [7:0]   sctx_rd_qp;
  wire         sctx_rd_ready;
  wire [127:0] sctx_rd_data;

  ude_qp_ctx u_qp_ctx (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .ctx_reg_valid (ctx_reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .ctx_reg_done  (ctx_reg_done),
    .ctx_reg_rdata (ctx_reg_rdata),
    .rctx_rd_valid (rctx_rd_valid),
    .rctx_rd_qp    (rctx_rd_qp),
    .rctx_rd_ready (rctx_rd_ready),
    .rctx_rd_data  (rctx_rd_data),
    .sctx_rd_valid (sctx_rd_valid),
    .sctx_rd_qp    (sctx_rd_qp),
    .sctx_rd_ready (sctx_rd_ready),
    .sctx_rd_data  (sctx_rd_data)
  );

  // Address-handle cache
  wire         job_valid;
  wire [191:0] job_entry;
  wire [15:0]  job_entry_sum;
  wire [1:0]   job_ctx_state;
  wire [23:0]  job_ctx_qpn;
  wire [15:0]  job_ctx_pkey;
  wire [31:0]  job_ctx_qkey;
  wire [7:0]   job_qp;
  wire [23:0]  job_dest_qpn;
  wire [31:0]  job_qkey;
  wire [15:0]  job_length;
  wire [15:0]  job_ip_length;
  wire [15:0]  job_wqe;
  wire         job_solicited;
  wire         job_done;

  ude_ah_cache #(
    .JOBS (HEADER_JOBS)
  ) u_ah_cache (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_qp            (req_qp),
    .req_ah            (req_ah),
    .req_dest_qpn      (req_dest_qpn),
    .req_qkey          (req_qkey),
    .req_length        (req_length),
    .req_wqe           (req_wqe),
    .req_solicited     (req_solicited),
    .intake_hold       (intake_hold),
    .sctx_rd_valid     (sctx_rd_valid),
    .sctx_rd_qp        (sctx_rd_qp),
    .sctx_rd_ready     (sctx_rd_ready),
    .sctx_rd_data      (sctx_rd_data),
    .fill_req_valid    (fill_req_valid),
    .fill_req_ready    (fill_req_ready),
    .fill_req_ah       (fill_req_ah),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_ah           (fill_ah),
    .fill_data         (fill_data),
    .ah_reg_valid      (ah_reg_valid),
    .reg_wdata         (reg_wdata),
    .ah_reg_done       (ah_reg_done),
    .job_valid         (job_valid),
    .job_entry         (job_entry),
    .job_entry_sum     (job_entry_sum),
    .job_ctx_state     (job_ctx_state),
    .job_ctx_qpn       (job_ctx_qpn),
    .job_ctx_pkey      (job_ctx_pkey),
    .job_ctx_qkey      (job_ctx_qkey),
    .job_qp            (job_qp),
    .job_dest_qpn      (job_dest_qpn),
    .job_qkey          (job_qkey),
    .job_length        (job_length),
    .job_ip_length     (job_ip_length),
    .job_wqe           (job_wqe),
    .job_solicited     (job_solicited),
    .job_done          (job_done),
    .job_dropped       (ev_tx_dropped),
    .ev_fill_discarded (ev_fill_discarded)
  );

  // Header build
  ude_hdr_build #(
    .JOBS (HEADER_JOBS)
  ) u_hdr_build (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .job_valid     (job_valid),
    .job_entry     (job_entry),
    .job_entry_sum (job_entry_sum),
    .job_ctx_state (job_ctx_state),
    .job_ctx_qpn   (job_ctx_qpn),
    .job_ctx_pkey  (job_ctx_pkey),
    .job_ctx_qkey  (job_ctx_qkey),
    .job_qp        (job_qp),
    .job_dest_qpn  (job_dest_qpn),
    .job_qkey      (job_qkey),
    .job_length    (job_length),
    .job_ip_length (job_ip_length),
    .job_wqe       (job_wqe),
    .job_solicited (job_solicited),
    .job_done      (job_done),
    .job_dropped   (ev_tx_dropped),
    .tx_tvalid     (tx_tvalid),
    .tx_tready     (tx_tready),
    .tx_tdata      (tx_tdata),
    .tx_tkeep      (tx_tkeep),
    .tx_tlast      (tx_tlast),
    .tx_tuser      (tx_tuser),
    .ev_tx_header  (ev_tx_header)
  );

  // RX parse
  wire [1:0]   buf_free;
  wire         alloc_valid;
  wire         alloc_slot;
  wire         pw_valid;
  wire         pw_slot;
  wire [6:0]   pw_beat;
  wire [255:0] pw_data;
  wire         end_valid;
  wire         end_slot;
  wire         end_error;
  wire [12:0]  end_received;
  wire         end_counted_error;
  wire         desc_valid;
  wire         desc_slot;
  wire         desc_early_mcast;
  wire [7:0]   desc_early_qp;
  wire [1:0]   desc_checked;
  wire [1:0]   desc_bad;
  wire [1:0]   desc_mcast;
  wire [47:0]  desc_dest_qpn;
  wire [63:0]  desc_group;
  wire [31:0]  desc_pkey;
  wire [63:0]  desc_qkey;
  wire [47:0]  desc_src_qpn;
  wire [1:0]   desc_se;
  wire [1:0]   desc_loopback;
  wire [25:0]  desc_len;
  wire [15:0]  desc_beats;
  wire [319:0] desc_grh;

  ude_rx_parse u_rx_parse (
    .clk                (clk),
    .reset              (core_reset),
    .rx_tvalid          (rx_tvalid),
    .rx_tready          (rx_tready),
    .rx_tdata           (rx_tdata),
    .rx_tkeep           (rx_tkeep),
    .rx_tlast           (rx_tlast),
    .rx_tuser           (rx_tuser),
    .buf_free           (buf_free),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .pw_valid           (pw_valid),
    .pw_slot            (pw_slot),
    .pw_beat            (pw_beat),
    .pw_data            (pw_data),
    .end_valid          (end_valid),
    .end_slot           (end_slot),
    .end_error          (end_error),
    .end_received       (end_received),
    .end_counted_error  (end_counted_error),
    .desc_valid         (desc_valid),
    .desc_slot          (desc_slot),
    .desc_early_mcast   (desc_early_mcast),
    .desc_early_qp      (desc_early_qp),
    .desc_checked       (desc_checked),
    .desc_bad           (desc_bad),
    .desc_mcast         (desc_mcast),
    .desc_dest_qpn      (desc_dest_qpn),
    .desc_group         (desc_group),
    .desc_pkey          (desc_pkey),
    .desc_qkey          (desc_qkey),
    .desc_src_qpn       (desc_src_qpn),
    .desc_se            (desc_se),
    .desc_loopback      (desc_loopback),
    .desc_len           (desc_len),
    .desc_beats         (desc_beats),
    .desc_grh           (desc_grh),
    .ev_rx_packet       (ev_rx_packet),
    .ev_drop_bad_packet (ev_drop_bad_packet)
  );

  // Multicast group table
  wire         lookup_valid;
  wire [31:0]  lookup_group;
  wire         lookup_done;
  wire         lookup_hit;
  wire [4:0]   lookup_count;
  wire [127:0] lookup_slots;

  ude_mcast_table u_mcast_table (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .lookup_valid    (lookup_valid),
    .lookup_group    (lookup_group),
    .lookup_done     (lookup_done),
    .lookup_hit      (lookup_hit),
    .lookup_count    (lookup_count),
    .lookup_slots    (lookup_slots),
    .mcast_reg_valid (mcast_reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .mcast_reg_done  (mcast_reg_done),
    .mcast_reg_rdata (mcast_reg_rdata)
  );

  // Replicator
  wire [1:0]   slot_done;
  wire [1:0]   slot_error;
  wire         issue_valid;
  wire         issue_slot;
  wire [7:0]   issue_qp;
  wire         issue_mcast;
  wire         issue_ready;
  wire         skip_valid;
  wire         skip_slot;
  wire         nobuf_valid;
  wire         nobuf_slot;
  wire         context_release;
  wire         issue_event_valid;
  wire         issue_event_slot;
  wire         list_done_valid;
  wire         list_done_slot;

  ude_replicator #(
    .REPLICA_CONTEXTS (REPLICA_CONTEXTS)
  ) u_replicator (
    .clk                   (clk),
    .reset                 (core_reset),
    .desc_valid            (desc_valid),
    .desc_slot             (desc_slot),
    .desc_early_mcast      (desc_early_mcast),
    .desc_early_qp         (desc_early_qp),
    .desc_checked          (desc_checked),
    .desc_bad              (desc_bad),
    .desc_mcast            (desc_mcast),
    .desc_dest_qpn         (desc_dest_qpn),
    .desc_group            (desc_group),
    .slot_done             (slot_done),
    .slot_error            (slot_error),
    .end_slot              (end_slot),
    .end_counted_error     (end_counted_error),
    .lookup_valid          (lookup_valid),
    .lookup_group          (lookup_group),
    .lookup_done           (lookup_done),
    .lookup_hit            (lookup_hit),
    .lookup_count          (lookup_count),
    .lookup_slots          (lookup_slots),
    .issue_valid           (issue_valid),
    .issue_slot            (issue_slot),
    .issue_qp              (issue_qp),
    .issue_mcast           (issue_mcast),
    .issue_ready           (issue_ready),
    .skip_valid            (skip_valid),
    .nobuf_valid           (nobuf_valid),
    .context_release       (context_release),
    .issue_event_valid     (issue_event_valid),
    .issue_event_slot      (issue_event_slot),
    .list_done_valid       (list_done_valid),
    .list_done_slot        (list_done_slot),
    .ev_drop_unknown_group (ev_drop_unknown_group),
    .ev_length_error       (ev_length_error)
  );

  // Key check
  wire         claim_req_valid;
  wire [7:0]   claim_req_qp;
  wire         claim_req_ready;
  wire         claim_rsp_valid;
  wire         claim_rsp_ok;
  wire [15:0]  claim_rsp_wqe;
  wire         push_valid;
  wire         push_slot;
  wire [7:0]   push_qp;
  wire [15:0]  push_wqe;
  wire [7:0]   push_cqn;
  wire         push_mcast;

  ude_key_check u_key_check (
    .clk               (clk),
    .reset             (core_reset),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .issue_qp          (issue_qp),
    .issue_mcast       (issue_mcast),
    .issue_ready       (issue_ready),
    .desc_bad          (desc_bad),
    .desc_dest_qpn     (desc_dest_qpn),
    .desc_pkey         (desc_pkey),
    .desc_qkey         (desc_qkey),
    .desc_src_qpn      (desc_src_qpn),
    .desc_loopback     (desc_loopback),
    .rctx_rd_valid     (rctx_rd_valid),
    .rctx_rd_qp        (rctx_rd_qp),
    .rctx_rd_ready     (rctx_rd_ready),
    .rctx_rd_data      (rctx_rd_data),
    .claim_req_valid   (claim_req_valid),
    .claim_req_qp      (claim_req_qp),
    .claim_req_ready   (claim_req_ready),
    .claim_rsp_valid   (claim_rsp_valid),
    .claim_rsp_ok      (claim_rsp_ok),
    .claim_rsp_wqe     (claim_rsp_wqe),
    .push_valid        (push_valid),
    .push_slot         (push_slot),
    .push_qp           (push_qp),
    .push_wqe          (push_wqe),
    .push_cqn          (push_cqn),
    .push_mcast        (push_mcast),
    .skip_valid        (skip_valid),
    .skip_slot         (skip_slot),
    .nobuf_valid       (nobuf_valid),
    .nobuf_slot        (nobuf_slot),
    .ev_drop_bad_qp    (ev_drop_bad_qp),
    .ev_drop_pkey      (ev_drop_pkey),
    .ev_drop_qkey      (ev_drop_qkey),
    .ev_drop_no_buffer (ev_drop_no_buffer),
    .ev_loopback_skip  (ev_loopback_skip)
  );

  // Buffer claim
  ude_claim u_claim (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .claim_req_valid (claim_req_valid),
    .claim_req_qp    (claim_req_qp),
    .claim_req_ready (claim_req_ready),
    .claim_rsp_valid (claim_rsp_valid),
    .claim_rsp_ok    (claim_rsp_ok),
    .claim_rsp_wqe   (claim_rsp_wqe),
    .db_valid        (db_valid),
    .db_ready        (db_ready),
    .db_qp           (db_qp),
    .db_prod_index   (db_prod_index),
    .idx_reg_valid   (idx_reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .idx_reg_done    (idx_reg_done),
    .idx_reg_rdata   (idx_reg_rdata)
  );

  // Payload buffers
  wire         rd_valid;
  wire         rd_slot;
  wire [6:0]   rd_beat;
  wire [255:0] rd_data;
  wire         fetch_done_valid;
  wire         fetch_done_slot;
  wire [15:0]  slot_count;
  wire [25:0]  slot_received;

  ude_payload_buf u_payload_buf (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .pw_valid         (pw_valid),
    .pw_slot          (pw_slot),
    .pw_beat          (pw_beat),
    .pw_data          (pw_data),
    .rd_valid         (rd_valid),
    .rd_slot          (rd_slot),
    .rd_beat          (rd_beat),
    .rd_data          (rd_data),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .end_valid        (end_valid),
    .end_slot         (end_slot),
    .end_error        (end_error),
    .end_received     (end_received),
    .issue_valid      (issue_event_valid),
    .issue_slot       (issue_event_slot),
    .list_done_valid  (list_done_valid),
    .list_done_slot   (list_done_slot),
    .skip_valid       (skip_valid),
    .skip_slot        (skip_slot),
    .nobuf_valid      (nobuf_valid),
    .nobuf_slot       (nobuf_slot),
    .fetch_done_valid (fetch_done_valid),
    .fetch_done_slot  (fetch_done_slot),
    .buf_free         (buf_free),
    .slot_count       (slot_count),
    .slot_done        (slot_done),
    .slot_error       (slot_error),
    .slot_received    (slot_received)
  );

  // Writer
  wire         cmpl_valid;
  wire [255:0] cmpl_data;
  wire         cmpl_slot_free;

  ude_writer #(
    .REPLICA_CONTEXTS (REPLICA_CONTEXTS)
  ) u_writer (
    .clk                  (clk),
    .reset                (core_reset),
    .push_valid           (push_valid),
    .push_slot            (push_slot),
    .push_qp              (push_qp),
    .push_wqe             (push_wqe),
    .push_cqn             (push_cqn),
    .push_mcast           (push_mcast),
    .desc_grh             (desc_grh),
    .desc_src_qpn         (desc_src_qpn),
    .desc_len             (desc_len),
    .desc_beats           (desc_beats),
    .desc_se              (desc_se),
    .desc_loopback        (desc_loopback),
    .desc_pkey            (desc_pkey),
    .end_valid            (end_valid),
    .end_slot             (end_slot),
    .end_error            (end_error),
    .slot_count           (slot_count),
    .slot_done            (slot_done),
    .slot_error           (slot_error),
    .slot_received        (slot_received),
    .rd_valid             (rd_valid),
    .rd_slot              (rd_slot),
    .rd_beat              (rd_beat),
    .rd_data              (rd_data),
    .fetch_done_valid     (fetch_done_valid),
    .fetch_done_slot      (fetch_done_slot),
    .dma_valid            (dma_valid),
    .dma_ready            (dma_ready),
    .dma_data             (dma_data),
    .dma_qp               (dma_qp),
    .dma_wqe_index        (dma_wqe_index),
    .dma_offset           (dma_offset),
    .dma_bytes            (dma_bytes),
    .dma_last             (dma_last),
    .cmpl_valid           (cmpl_valid),
    .cmpl_data            (cmpl_data),
    .cmpl_slot_free       (cmpl_slot_free),
    .context_release      (context_release),
    .ev_replica_delivered (ev_replica_delivered)
  );

  // Completions
  ude_cmpl u_cmpl (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .cmpl_valid     (cmpl_valid),
    .cmpl_data      (cmpl_data),
    .cmpl_slot_free (cmpl_slot_free),
    .cq_valid       (cq_valid),
    .cq_data        (cq_data),
    .cq_credit      (cq_credit),
    .cq_active      (cq_active)
  );

  // Register ring node
  ude_ring_node u_ring_node (
    .ring_clk              (ring_clk),
    .ring_reset            (ring_reset),
    .clk                   (clk),
    .core_reset            (core_reset),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .control_enable        (control_enable),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .ctx_reg_valid         (ctx_reg_valid),
    .ctx_reg_done          (ctx_reg_done),
    .ctx_reg_rdata         (ctx_reg_rdata),
    .idx_reg_valid         (idx_reg_valid),
    .idx_reg_done          (idx_reg_done),
    .idx_reg_rdata         (idx_reg_rdata),
    .mcast_reg_valid       (mcast_reg_valid),
    .mcast_reg_done        (mcast_reg_done),
    .mcast_reg_rdata       (mcast_reg_rdata),
    .ah_reg_valid          (ah_reg_valid),
    .ah_reg_done           (ah_reg_done),
    .ev_rx_packet          (ev_rx_packet),
    .ev_drop_bad_packet    (ev_drop_bad_packet),
    .ev_drop_unknown_group (ev_drop_unknown_group),
    .ev_drop_bad_qp        (ev_drop_bad_qp),
    .ev_drop_pkey          (ev_drop_pkey),
    .ev_drop_qkey          (ev_drop_qkey),
    .ev_drop_no_buffer     (ev_drop_no_buffer),
    .ev_length_error       (ev_length_error),
    .ev_replica_delivered  (ev_replica_delivered),
    .ev_tx_header          (ev_tx_header),
    .ev_tx_dropped         (ev_tx_dropped),
    .ev_fill_discarded     (ev_fill_discarded),
    .ev_loopback_skip      (ev_loopback_skip)
  );

endmodule
