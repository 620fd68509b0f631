// Rotorua-UDE top-level testbench

`timescale 1ns/1ps

module rotorua_ude_tb;
  import ude_ref_pkg::*;

  // Ports
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  logic wr_valid;
  wire wr_ready;
  logic [127:0] wr_data;

  wire fill_req_valid;
  logic fill_req_ready;
  wire [23:0] fill_req_ah;
  logic fill_valid;
  wire fill_ready;
  logic [23:0] fill_ah;
  logic [255:0] fill_data;

  logic db_valid;
  wire db_ready;
  logic [7:0] db_qp;
  logic [15:0] db_prod_index;

  wire dma_valid;
  logic dma_ready;
  wire [255:0] dma_data;
  wire [7:0] dma_qp;
  wire [15:0] dma_wqe_index;
  wire [15:0] dma_offset;
  wire [5:0] dma_bytes;
  wire dma_last;

  wire cq_valid;
  wire [255:0] cq_data;
  logic cq_credit;
  wire cq_active;

  logic ring_in_valid;
  logic [95:0] ring_in_data;
  wire ring_out_valid;
  wire [95:0] ring_out_data;

  wire tx_tvalid;
  logic tx_tready;
  wire [255:0] tx_tdata;
  wire [31:0] tx_tkeep;
  wire tx_tlast;
  wire [40:0] tx_tuser;

  logic rx_tvalid;
  wire rx_tready;
  logic [255:0] rx_tdata;
  logic [31:0] rx_tkeep;
  logic rx_tlast;
  logic [2:0] rx_tuser;

  rotorua_ude dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_ah(fill_req_ah),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_ah(fill_ah),
    .fill_data(fill_data),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_qp(db_qp),
    .db_prod_index(db_prod_index),
    .dma_valid(dma_valid),
    .dma_ready(dma_ready),
    .dma_data(dma_data),
    .dma_qp(dma_qp),
    .dma_wqe_index(dma_wqe_index),
    .dma_offset(dma_offset),
    .dma_bytes(dma_bytes),
    .dma_last(dma_last),
    .cq_valid(cq_valid),
    .cq_data(cq_data),
    .cq_credit(cq_credit),
    .cq_active(cq_active),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tx_tvalid(tx_tvalid),
    .tx_tready(tx_tready),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tlast(tx_tlast),
    .tx_tuser(tx_tuser),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser)
  );

  localparam real RING_PERIOD_NS = 4.0;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam int HIT_LATENCY_LIMIT = 7;
  localparam int DOORBELL_WAIT_LIMIT = 8;
  localparam int CQ_ENGINE_SLOTS = 16;
  localparam int RING_TIMEOUT = 1000;

  // Run state
  string test_name;
  int seed;
  real clk_period;
  prng random;
  ude_model model;
  int errors;
  int checks;
  longint cycle;

  // Stimulus queues, the head of each is on the port
  rx_beat rx_beats[$];
  wr_item wr_items[$];
  db_item db_items[$];
  fill_item fill_items[$];
  int rx_gap_percent;
  int dma_ready_percent;
  int tx_ready_percent;
  int fill_req_ready_percent;
  int fill_delay;
  bit fill_hold;
  int next_packet_id;
  int open_truncated_packet;

  // Completion engine
  int cq_free_slots;
  int cq_credits_unspent;
  bit cq_grant_enable;
  bit cq_consume_enable;
  int cq_consume_delay;
  longint cq_release_cycle[$];

  // Reset tracking
  int core_low_edges;
  int core_high_edges;
  longint core_pulse_start = -100;
  longint core_pulse_end = -100;
  bit core_reset_seen;
  bit core_reset_requested;
  int ring_low_edges;
  int ring_high_edges;
  bit ring_reset_seen;
  bit ring_reset_requested;

  // Snapshots taken at the falling edge
  logic s_wr_ready;
  logic s_fill_ready;
  logic s_db_ready;
  logic s_rx_tready;
  logic s_cq_active;

  // Monitor state
  replica dma_current;
  int dma_beat_index;
  int dma_payload_written;
  int skipped_packet;
  replica cq_expect[$];
  longint replicas_started;
  longint completions_seen;
  int tx_beat;
  longint tx_first_valid_cycle;
  longint headers_seen;
  bit rx_packet_done[int];
  longint rx_first_cycle[int];
  longint dma_first_cycle[int];
  longint dma_last_cycle[int];
  int rx_beat_in_packet;
  int rx_current_packet;
  longint db_present_cycle;
  int db_max_wait_seen;
  longint fills_taken;
  longint fill_requests_seen;
  longint rx_beats_total;
  longint window_start;
  longint window_end;
  longint window_rx_beats;
  longint window_tx_beats;
  longint window_dma_beats;
  bit prev_tx_hold;
  logic [329:0] prev_tx_payload;
  bit prev_dma_hold;
  logic [302:0] prev_dma_payload;
  bit prev_fill_req_hold;
  logic [23:0] prev_fill_req_ah;
  int replicas_per_packet[int];
  bit tx_burst_measure;
  longint tx_burst_first;
  longint tx_burst_last;
  bit traffic_stop;

  // Ring master state
  bit ring_waiting[256];
  bit ring_answered[256];
  bit [1:0] ring_answer_status[256];
  bit [63:0] ring_answer_data[256];
  bit [7:0] ring_next_tag;
  bit ring_in_busy;
  bit [95:0] ring_send_queue[$];
  bit [95:0] ring_request_flit[256];
  ring_client ring;
  bit ring_prev_in_valid;
  logic [95:0] ring_prev_in;
  int ring_retries;

  // Reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void passed(string message);
    checks++;
    $display("[%0d] check: %s", cycle, message);
  endfunction

  function automatic bit [95:0] ring_flit(bit [1:0] kind, bit [3:0] hops, bit [1:0] status, bit [7:0] tag,
                                          bit [15:0] address, bit [63:0] data);
    return {kind, hops, status, tag, address, data};
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.176;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.31;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Idle inputs and bench state at time zero
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wr_valid = 1'b0;
    wr_data = '0;
    fill_req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_ah = '0;
    fill_data = '0;
    db_valid = 1'b0;
    db_qp = '0;
    db_prod_index = '0;
    dma_ready = 1'b0;
    cq_credit = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    tx_tready = 1'b0;
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tlast = 1'b0;
    rx_tuser = '0;

    errors = 0;
    checks = 0;
    cycle = 0;
    rx_gap_percent = 0;
    dma_ready_percent = 100;
    tx_ready_percent = 100;
    fill_req_ready_percent = 100;
    fill_delay = 6;
    fill_hold = 0;
    next_packet_id = 0;
    open_truncated_packet = -1;
    cq_free_slots = CQ_ENGINE_SLOTS;
    cq_credits_unspent = 0;
    cq_grant_enable = 1;
    cq_consume_enable = 1;
    cq_consume_delay = 3;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_seen = 0;
    core_reset_requested = 1;
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_reset_seen = 0;
    ring_reset_requested = 1;
    s_wr_ready = 1'b0;
    s_fill_ready = 1'b0;
    s_db_ready = 1'b0;
    s_rx_tready = 1'b0;
    s_cq_active = 1'b0;
    dma_current = null;
    dma_beat_index = 0;
    dma_payload_written = 0;
    skipped_packet = -1;
    replicas_started = 0;
    completions_seen = 0;
    tx_beat = 0;
    tx_first_valid_cycle = -1;
    headers_seen = 0;
    rx_beat_in_packet = 0;
    rx_current_packet = -1;
    db_present_cycle = 0;
    db_max_wait_seen = 0;
    fills_taken = 0;
    fill_requests_seen = 0;
    rx_beats_total = 0;
    window_start = -1;
    window_end = -1;
    window_rx_beats = 0;
    window_tx_beats = 0;
    window_dma_beats = 0;
    prev_tx_hold = 0;
    prev_tx_payload = '0;
    prev_dma_hold = 0;
    prev_dma_payload = '0;
    prev_fill_req_hold = 0;
    prev_fill_req_ah = '0;
    tx_burst_measure = 0;
    tx_burst_first = -1;
    tx_burst_last = -1;
    traffic_stop = 0;
    for (int t = 0; t < 256; t++) begin
      ring_waiting[t] = 0;
      ring_answered[t] = 0;
      ring_answer_status[t] = 0;
      ring_answer_data[t] = 0;
    end
    ring_next_tag = 0;
    ring_in_busy = 0;
    ring_prev_in_valid = 0;
    ring_prev_in = '0;
    ring_retries = 0;
    ring = new();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    model = new();
    if ($test$plusargs("eco_loopback")) model.honor_block_loopback = 1;
  end

  function automatic bit core_monitors_active();
    return core_reset_seen && !core_reset_requested;
  endfunction

  function automatic bit ring_monitors_active();
    return ring_reset_seen && !ring_reset_requested;
  endfunction

  // Core clock drivers
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1) core_pulse_start = cycle;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
      if (core_high_edges == 1) core_pulse_end = cycle;
      if (core_high_edges >= 2 && core_reset_seen) core_reset_requested = 0;
    end
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, WATCHDOG_CYCLES));
      $display("BENCH FAIL");
      $finish;
    end

    // receive stream
    if (rx_tvalid && s_rx_tready) begin
      rx_beat b;
      b = rx_beats.pop_front();
      rx_beats_total++;
      if (cycle >= window_start && cycle < window_end) window_rx_beats++;
      if (b.index == 0) rx_first_cycle[b.packet_id] = cycle;
      if (b.finishes >= 0) rx_packet_done[b.finishes] = 1;
      if (b.finishes_previous >= 0) rx_packet_done[b.finishes_previous] = 1;
      rx_beat_in_packet = b.index;
      rx_current_packet = b.packet_id;
    end
    if (!(rx_tvalid && !s_rx_tready)) begin
      if (rx_beats.size() != 0 && (rx_gap_percent == 0 || !random.chance(rx_gap_percent))) begin
        rx_tvalid <= 1'b1;
        rx_tdata <= rx_beats[0].data;
        rx_tkeep <= rx_beats[0].keep;
        rx_tlast <= rx_beats[0].last;
        rx_tuser <= rx_beats[0].user;
      end else begin
        rx_tvalid <= 1'b0;
      end
    end

    // work requests
    if (wr_valid && s_wr_ready) begin
      wr_item w;
      w = wr_items.pop_front();
      if (core_reset_requested) note("work request taken as the core reset began, counted as lost");
      else model.accept_work_request(w.data, cycle, w.check_latency);
    end
    if (!(wr_valid && !s_wr_ready)) begin
      if (wr_items.size() != 0) begin
        wr_valid <= 1'b1;
        wr_data <= wr_items[0].data;
      end else begin
        wr_valid <= 1'b0;
      end
    end

    // doorbells
    if (db_valid && s_db_ready) begin
      db_item d;
      int waited;
      d = db_items.pop_front();
      waited = int'(cycle - db_present_cycle);
      if (waited > db_max_wait_seen) db_max_wait_seen = waited;
      if (d.max_wait > 0 && waited > d.max_wait)
        fail($sformatf("doorbell for QP %0d waited %0d cycles for db_ready, limit %0d", d.qp, waited, d.max_wait));
      if (core_reset_requested) fail("bench: doorbell offered as the core reset began");
      else model.producer[d.qp] = d.producer;
    end
    if (!(db_valid && !s_db_ready)) begin
      if (db_items.size() != 0) begin
        db_valid <= 1'b1;
        db_qp <= db_items[0].qp;
        db_prod_index <= db_items[0].producer;
        db_present_cycle = cycle + 1;
      end else begin
        db_valid <= 1'b0;
      end
    end

    // fills
    if (fill_valid && s_fill_ready) begin
      fill_item f;
      f = fill_items.pop_front();
      if (core_reset_requested) note("fill taken as the core reset began, counted as lost");
      else if (model.accept_fill(f.handle, f.data)) fills_taken++;
    end
    if (!(fill_valid && !s_fill_ready)) begin
      if (fill_items.size() != 0 && !fill_hold && fill_items[0].ready_cycle <= cycle) begin
        fill_valid <= 1'b1;
        fill_ah <= fill_items[0].handle;
        fill_data <= fill_items[0].data;
      end else begin
        fill_valid <= 1'b0;
      end
    end

    // completion credits
    while (cq_release_cycle.size() != 0 && cq_release_cycle[0] <= cycle && cq_consume_enable) begin
      void'(cq_release_cycle.pop_front());
      cq_free_slots++;
    end
    // pulse at random while cq_active is low, the block must ignore those
    if (s_cq_active === 1'b1 && cq_grant_enable && cq_free_slots - cq_credits_unspent > 0) begin
      cq_credit <= 1'b1;
      cq_credits_unspent++;
    end else begin
      cq_credit <= s_cq_active !== 1'b1 && core_reset_seen && random.chance(50);
    end

    // sink readiness
    dma_ready <= dma_ready_percent >= 100 ? 1'b1 : random.chance(dma_ready_percent);
    tx_tready <= tx_ready_percent >= 100 ? 1'b1 : random.chance(tx_ready_percent);
    fill_req_ready <= fill_req_ready_percent >= 100 ? 1'b1 : random.chance(fill_req_ready_percent);
  end

  // Core clock monitors
  always @(negedge clk) begin
    bit in_reset;
    bit valids_held;
    s_wr_ready = wr_ready;
    s_fill_ready = fill_ready;
    s_db_ready = db_ready;
    s_rx_tready = rx_tready;
    s_cq_active = cq_active;

    // Ports held while the core is in reset
    // The first edge that samples the pin low is edge 0, and the first that
    // samples it high again is edge r. Readies are low after edges 1 to r,
    // valids and cq_active after edges 2 to r, or after edge 2 alone when the
    // pin was low at edge 0 only. The edge counts come from the rising edges,
    // because the pin itself changes at this falling edge.
    in_reset = cycle >= core_pulse_start + 1 && (core_low_edges != 0 || cycle == core_pulse_end);
    valids_held = cycle >= core_pulse_start + 2 && (core_low_edges != 0 || cycle == core_pulse_end || cycle == core_pulse_start + 2);
    if (!rst_n && core_low_edges >= 3) core_reset_seen = 1;
    if (in_reset && {wr_ready, fill_ready, db_ready, rx_tready} !== 4'b0)
      fail($sformatf("core in reset but wr_ready %b fill_ready %b db_ready %b rx_tready %b", wr_ready, fill_ready, db_ready, rx_tready));
    if (valids_held && {cq_active, tx_tvalid, dma_valid, cq_valid, fill_req_valid} !== 5'b0)
      fail($sformatf("core in reset but cq_active %b tx_tvalid %b dma_valid %b cq_valid %b fill_req_valid %b",
                     cq_active, tx_tvalid, dma_valid, cq_valid, fill_req_valid));
    if (s_cq_active !== 1'b1) cq_credits_unspent = 0;

    if (!core_monitors_active()) begin
      prev_tx_hold = 0;
      prev_dma_hold = 0;
      prev_fill_req_hold = 0;
    end else begin
      if ($isunknown({wr_ready, fill_ready, db_ready, rx_tready, cq_active, tx_tvalid, dma_valid, cq_valid, fill_req_valid}))
        fail("a valid, ready or cq_active output is unknown after reset");
      monitor_tx();
      monitor_dma();
      monitor_cq();
      monitor_fill_request();
    end
  end

  // Transmit headers
  function automatic void monitor_tx();
    logic [329:0] payload;
    payload = {tx_tdata, tx_tkeep, tx_tlast, tx_tuser};
    if (prev_tx_hold && (tx_tvalid !== 1'b1 || payload !== prev_tx_payload))
      fail("tx stream changed while tx_tvalid waited for tx_tready");
    prev_tx_hold = tx_tvalid === 1'b1 && tx_tready !== 1'b1;
    prev_tx_payload = payload;

    if (tx_tvalid === 1'b1 && tx_beat == 0 && tx_first_valid_cycle < 0) tx_first_valid_cycle = cycle;
    if (tx_tvalid !== 1'b1 || tx_tready !== 1'b1) return;
    if (cycle >= window_start && cycle < window_end) window_tx_beats++;
    if (tx_burst_measure) begin
      if (tx_burst_first < 0) tx_burst_first = cycle;
      tx_burst_last = cycle;
    end
    if (model.expected_headers.size() == 0) begin
      fail($sformatf("unexpected tx beat, tuser 0x%h", tx_tuser));
      return;
    end
    begin
      header_item h;
      h = model.expected_headers[0];
      if (tx_tuser[40:1] !== h.tuser[40:1])
        fail($sformatf("tx_tuser qp %0d wqe %0d length %0d, expected qp %0d wqe %0d length %0d",
                       tx_tuser[8:1], tx_tuser[24:9], tx_tuser[40:25], h.tuser[8:1], h.tuser[24:9], h.tuser[40:25]));
      if (tx_beat == 0) begin
        if (tx_tuser[0] !== 1'b1 || tx_tkeep !== 32'hFFFF_FFFF || tx_tlast !== 1'b0)
          fail($sformatf("tx beat 0 of QP %0d: sop %b keep 0x%h last %b", h.tuser[8:1], tx_tuser[0], tx_tkeep, tx_tlast));
        for (int i = 0; i < 32; i++) begin
          if (tx_tdata[8*i +: 8] !== h.bytes[i]) begin
            fail($sformatf("tx header byte %0d of QP %0d WQE %0d is 0x%h, expected 0x%h", i, h.tuser[8:1], h.tuser[24:9],
                           tx_tdata[8*i +: 8], h.bytes[i]));
            break;
          end
        end
        // tx_tvalid seen after edge L is sampled at edge L + 1
        if (h.check_latency) begin
          if (tx_first_valid_cycle + 1 - h.accept_cycle > HIT_LATENCY_LIMIT)
            fail($sformatf("hit: tx_tvalid first sampled at edge %0d after the accept edge, limit %0d",
                           tx_first_valid_cycle + 1 - h.accept_cycle, HIT_LATENCY_LIMIT));
          else
            passed($sformatf("hit: tx_tvalid first sampled at edge %0d after the accept edge (limit %0d)",
                             tx_first_valid_cycle + 1 - h.accept_cycle, HIT_LATENCY_LIMIT));
        end
        tx_beat = 1;
      end else begin
        if (tx_tuser[0] !== 1'b0 || tx_tkeep !== 32'h3FFF_FFFF || tx_tlast !== 1'b1)
          fail($sformatf("tx beat 1 of QP %0d: sop %b keep 0x%h last %b", h.tuser[8:1], tx_tuser[0], tx_tkeep, tx_tlast));
        if (tx_tdata[255:240] !== 16'h0) fail($sformatf("tx beat 1 bytes 30 and 31 are 0x%h, not zero", tx_tdata[255:240]));
        for (int i = 0; i < 30; i++) begin
          if (tx_tdata[8*i +: 8] !== h.bytes[32 + i]) begin
            fail($sformatf("tx header byte %0d of QP %0d WQE %0d is 0x%h, expected 0x%h", 32 + i, h.tuser[8:1], h.tuser[24:9],
                           tx_tdata[8*i +: 8], h.bytes[32 + i]));
            break;
          end
        end
        void'(model.expected_headers.pop_front());
        headers_seen++;
        tx_beat = 0;
      end
      tx_first_valid_cycle = -1;
    end
  endfunction

  // DMA writes
  function automatic void monitor_dma();
    logic [302:0] payload;
    int expected_count;
    bit expected_last;
    payload = {dma_data, dma_qp, dma_wqe_index, dma_offset, dma_bytes, dma_last};
    if (prev_dma_hold && (dma_valid !== 1'b1 || payload !== prev_dma_payload))
      fail("DMA write changed while dma_valid waited for dma_ready");
    prev_dma_hold = dma_valid === 1'b1 && dma_ready !== 1'b1;
    prev_dma_payload = payload;
    if (dma_valid !== 1'b1 || dma_ready !== 1'b1) return;
    if (cycle >= window_start && cycle < window_end) window_dma_beats++;

    if (dma_current == null) begin
      while (model.expected_replicas.size() != 0 && model.expected_replicas[0].optional &&
             model.expected_replicas[0].qp != dma_qp) begin
        skipped_packet = model.expected_replicas[0].packet_id;
        note($sformatf("optional replica of packet %0d to QP %0d skipped", skipped_packet, model.expected_replicas[0].qp));
        void'(model.expected_replicas.pop_front());
      end
      if (model.expected_replicas.size() == 0) begin
        fail($sformatf("unexpected DMA write to QP %0d WQE %0d offset %0d", dma_qp, dma_wqe_index, dma_offset));
        return;
      end
      dma_current = model.expected_replicas.pop_front();
      if (dma_current.optional && dma_current.packet_id == skipped_packet)
        fail($sformatf("replica of packet %0d to QP %0d written after a later slot was skipped", dma_current.packet_id, dma_current.qp));
      if (dma_current.wqe_deferred) model.claim_deferred(dma_current);
      dma_beat_index = 0;
      dma_payload_written = 0;
      replicas_started++;
      if (replicas_started - completions_seen > CQ_STAGE_ENTRIES)
        fail($sformatf("%0d replicas started with only %0d completions sent, staging holds %0d",
                       replicas_started, completions_seen, CQ_STAGE_ENTRIES));
      if (!dma_first_cycle.exists(dma_current.packet_id)) dma_first_cycle[dma_current.packet_id] = cycle;
      if (replicas_per_packet.exists(dma_current.packet_id)) replicas_per_packet[dma_current.packet_id]++;
      else replicas_per_packet[dma_current.packet_id] = 1;
    end

    if (dma_beat_index >= dma_current.count.size()) begin
      fail($sformatf("DMA beat %0d of QP %0d WQE %0d beyond the expected %0d beats", dma_beat_index, dma_current.qp,
                     dma_current.wqe, dma_current.count.size()));
      dma_current = null;
      return;
    end
    expected_count = dma_current.count[dma_beat_index];
    if (dma_qp !== dma_current.qp || dma_wqe_index !== dma_current.wqe)
      fail($sformatf("DMA beat to QP %0d WQE %0d, expected QP %0d WQE %0d (packet %0d)", dma_qp, dma_wqe_index,
                     dma_current.qp, dma_current.wqe, dma_current.packet_id));
    if (dma_offset !== dma_current.offset[dma_beat_index])
      fail($sformatf("DMA offset %0d to QP %0d, expected %0d", dma_offset, dma_qp, dma_current.offset[dma_beat_index]));
    if (dma_bytes != expected_count &&
        !(dma_current.short_ok && dma_last === 1'b1 && dma_beat_index >= 2 && dma_bytes < expected_count && dma_bytes != 0))
      fail($sformatf("DMA byte count %0d at offset %0d of QP %0d, expected %0d", dma_bytes, dma_offset, dma_qp, expected_count));
    for (int i = 0; i < 32; i++) begin
      if (i < dma_bytes && i < expected_count && dma_data[8*i +: 8] !== dma_current.data[dma_beat_index][8*i +: 8]) begin
        fail($sformatf("DMA byte %0d at offset %0d of QP %0d WQE %0d is 0x%h, expected 0x%h", i, dma_offset, dma_qp,
                       dma_wqe_index, dma_data[8*i +: 8], dma_current.data[dma_beat_index][8*i +: 8]));
        break;
      end
    end
    if (dma_beat_index >= 2) dma_payload_written += dma_bytes;
    expected_last = dma_beat_index == dma_current.count.size() - 1;
    if (dma_last !== expected_last && !(dma_current.short_ok && dma_last === 1'b1 && dma_beat_index >= 1))
      fail($sformatf("dma_last %b on beat %0d of %0d to QP %0d", dma_last, dma_beat_index, dma_current.count.size(), dma_qp));
    dma_beat_index++;

    if (dma_last === 1'b1) begin
      if (dma_current.short_ok) begin
        int received;
        received = dma_current.received_payload;
        if (dma_payload_written != received)
          fail($sformatf("truncated packet to QP %0d: %0d payload bytes written, %0d received", dma_qp, dma_payload_written, received));
        dma_current.completion[79:64] = 16'(GRH_BYTES + dma_payload_written);
      end
      dma_last_cycle[dma_current.packet_id] = cycle;
      cq_expect.push_back(dma_current);
      dma_current = null;
    end
  endfunction

  // Completions
  function automatic void monitor_cq();
    replica r;
    if (cq_valid !== 1'b1) return;
    completions_seen++;
    if (cq_credits_unspent <= 0) fail("cq_valid without an unspent credit");
    else cq_credits_unspent--;
    cq_free_slots--;
    cq_release_cycle.push_back(cycle + cq_consume_delay);
    if (cq_expect.size() == 0) begin
      fail($sformatf("completion for QP %0d WQE %0d before its last DMA beat, or not expected", cq_data[23:16], cq_data[15:0]));
      return;
    end
    r = cq_expect.pop_front();
    if (cq_data !== r.completion)
      fail($sformatf("completion for QP %0d WQE %0d: 0x%h, expected 0x%h", r.qp, r.wqe, cq_data, r.completion));
    if (!rx_packet_done.exists(r.packet_id))
      fail($sformatf("completion for packet %0d sent before its last beat was received", r.packet_id));
  endfunction

  // Miss requests
  function automatic void monitor_fill_request();
    if (prev_fill_req_hold && (fill_req_valid !== 1'b1 || fill_req_ah !== prev_fill_req_ah))
      fail("fill_req_ah changed while fill_req_valid waited for fill_req_ready");
    prev_fill_req_hold = fill_req_valid === 1'b1 && fill_req_ready !== 1'b1;
    prev_fill_req_ah = fill_req_ah;
    if (fill_req_valid !== 1'b1 || fill_req_ready !== 1'b1) return;
    fill_requests_seen++;
    if (model.expected_fill_requests.size() == 0) begin
      fail($sformatf("unexpected fill request for handle 0x%h", fill_req_ah));
      return;
    end
    if (fill_req_ah !== model.expected_fill_requests[0])
      fail($sformatf("fill request for handle 0x%h, expected 0x%h", fill_req_ah, model.expected_fill_requests[0]));
    void'(model.expected_fill_requests.pop_front());
    if (!model.host_entry.exists(fill_req_ah)) begin
      fail($sformatf("no host entry for handle 0x%h", fill_req_ah));
      return;
    end
    begin
      fill_item f;
      f = new();
      f.handle = fill_req_ah;
      f.data = model.host_entry[fill_req_ah];
      f.ready_cycle = cycle + fill_delay;
      fill_items.push_back(f);
    end
  endfunction

  // Ring clock edges
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
      if (ring_high_edges >= 2 && ring_reset_seen) ring_reset_requested = 0;
    end

    if (ring_send_queue.size() != 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_send_queue.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  function automatic void ring_record(bit [95:0] flit);
    bit [7:0] tag;
    tag = flit[87:80];
    if (!ring_waiting[tag]) begin
      fail($sformatf("ring response with tag %0d that no request waits for (status %0d)", tag, flit[89:88]));
      return;
    end
    ring_waiting[tag] = 0;
    ring_answered[tag] = 1;
    ring_answer_status[tag] = flit[89:88];
    ring_answer_data[tag] = flit[63:0];
    if (flit[93:90] != 0 || flit[79:64] != ring_request_flit[tag][79:64])
      fail($sformatf("response 0x%h has hops %0d and address 0x%04h, request address 0x%04h", flit, flit[93:90], flit[79:64],
                     ring_request_flit[tag][79:64]));
    if (!(ring_request_flit[tag][95:94] == FLIT_READ && flit[89:88] == RING_OK) && flit[63:0] != ring_request_flit[tag][63:0])
      fail($sformatf("response with status %0d to tag %0d carries data 0x%h, not the request's 0x%h", flit[89:88], tag,
                     flit[63:0], ring_request_flit[tag][63:0]));
  endfunction

  function automatic void ring_expect_tag(bit [95:0] flit);
    ring_waiting[flit[87:80]] = 1;
    ring_answered[flit[87:80]] = 0;
    ring_request_flit[flit[87:80]] = flit;
  endfunction

  // Ring monitor
  // A flit on ring_in at one falling edge is due on ring_out at the next.
  always @(negedge ring_clk) begin
    bit in_reset;
    in_reset = (!ring_rst_n && ring_low_edges >= 3) || (ring_rst_n && ring_reset_seen && ring_high_edges <= 1);
    if (!ring_rst_n && ring_low_edges >= 3) ring_reset_seen = 1;
    if (in_reset && ring_out_valid !== 1'b0) fail("ring_out_valid is not low while the ring domain is in reset");

    if (ring_monitors_active()) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) fail("ring_out_valid is unknown");
      if (ring_prev_in_valid) begin
        bit [1:0] kind;
        bit [3:0] hops;
        bit [95:0] expected;
        kind = ring_prev_in[95:94];
        hops = ring_prev_in[93:90];
        expected = ring_prev_in;
        if ((kind == FLIT_READ || kind == FLIT_WRITE) && hops == 0) begin
          if (ring_out_valid === 1'b1) begin
            if (ring_out_data[95:94] != FLIT_RESPONSE || ring_out_data[87:80] != ring_prev_in[87:80] ||
                ring_out_data[89:88] != RING_RETRY)
              fail($sformatf("request with tag %0d for the node came back as 0x%h, not taken and not a RETRY",
                             ring_prev_in[87:80], ring_out_data));
            else
              ring_record(ring_out_data);
          end
        end else begin
          if (kind == FLIT_READ || kind == FLIT_WRITE) expected[93:90] = hops - 1;
          if (ring_out_valid !== 1'b1 || ring_out_data !== expected)
            fail($sformatf("flit 0x%h not forwarded as 0x%h (ring_out valid %b data 0x%h)", ring_prev_in, expected,
                           ring_out_valid, ring_out_data));
        end
      end else if (ring_out_valid === 1'b1) begin
        if (ring_out_data[95:94] != FLIT_RESPONSE)
          fail($sformatf("node put a flit of kind %0d into an empty slot", ring_out_data[95:94]));
        else
          ring_record(ring_out_data);
      end
    end
    ring_prev_in_valid = ring_in_valid === 1'b1;
    ring_prev_in = ring_in_data;
  end

  // Ring master
  // Tasks hand flits to the ring driver, which puts one on ring_in each cycle.
  // Driving ring_in from the task itself would race the node's flops.
  task automatic ring_send(bit [95:0] flits[$]);
    while (ring_in_busy) @(posedge ring_clk);
    ring_in_busy = 1;
    foreach (flits[i]) ring_send_queue.push_back(flits[i]);
    while (ring_send_queue.size() != 0) @(posedge ring_clk);
    @(posedge ring_clk);
    ring_in_busy = 0;
  endtask

  task automatic ring_request(bit write, bit [15:0] address, bit [63:0] data, output bit [7:0] tag);
    bit [95:0] flits[$];
    tag = ring_next_tag;
    ring_next_tag++;
    flits.push_back(ring_flit(write ? FLIT_WRITE : FLIT_READ, 4'd0, RING_OK, tag, address, data));
    ring_expect_tag(flits[0]);
    ring_send(flits);
  endtask

  task automatic ring_wait(bit [7:0] tag, output bit [1:0] status, output bit [63:0] data);
    int waited;
    waited = 0;
    while (!ring_answered[tag] && ring_waiting[tag] && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!ring_answered[tag]) begin
      status = 2'd3;
      data = '0;
      return;
    end
    status = ring_answer_status[tag];
    data = ring_answer_data[tag];
  endtask

  task automatic ring_access(bit write, bit [15:0] address, bit [63:0] wdata, output bit [63:0] rdata,
                             output bit [1:0] status);
    ring.access(write, address, wdata, rdata, status);
  endtask

  initial begin : ring_master
    bit [111:0] command;
    bit [7:0] tag;
    bit [1:0] status;
    bit [63:0] rdata;
    forever begin
      while (ring.commands.size() == 0) @(negedge ring_clk);
      command = ring.commands.pop_front();
      status = RING_RETRY;
      for (int attempt = 0; attempt < 20 && status == RING_RETRY; attempt++) begin
        if (attempt != 0) begin
          ring_retries++;
          repeat (3) @(posedge ring_clk);
        end
        ring_request(command[80], command[79:64], command[63:0], tag);
        ring_wait(tag, status, rdata);
        if (status == 2'd3) begin
          ring_waiting[tag] = 0;
          fail($sformatf("no ring response to the %s of 0x%04h within %0d ring cycles", command[80] ? "write" : "read",
                         command[79:64], RING_TIMEOUT));
        end
      end
      if (status == RING_RETRY) fail($sformatf("ring access to 0x%04h still answered RETRY after 20 attempts", command[79:64]));
      ring.result_data[int'(command[111:81])] = rdata;
      ring.result_status[int'(command[111:81])] = status;
    end
  end

  task automatic ring_write(bit [15:0] address, bit [63:0] data);
    bit [63:0] rdata;
    bit [1:0] status;
    ring_access(1'b1, address, data, rdata, status);
    if (status != RING_OK) fail($sformatf("ring write of 0x%04h answered status %0d", address, status));
  endtask

  task automatic ring_read(bit [15:0] address, output bit [63:0] data);
    bit [1:0] status;
    ring_access(1'b0, address, 64'h0, data, status);
    if (status != RING_OK) fail($sformatf("ring read of 0x%04h answered status %0d", address, status));
  endtask

  task automatic ring_expect(bit [15:0] address, bit [63:0] expected, bit [63:0] mask, string what);
    bit [63:0] data;
    ring_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s at 0x%04h reads 0x%h, expected 0x%h", what, address, data & mask, expected & mask));
  endtask

  task automatic ring_expect_status(bit write, bit [15:0] address, bit [1:0] expected, string what);
    bit [63:0] data;
    bit [1:0] status;
    ring_access(write, address, 64'h0, data, status);
    if (status != expected) fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
  endtask

  // Configuration through the ring
  task automatic set_context(int q, bit [127:0] value);
    ring_write(16'h1000 + 16'(2 * q), value[63:0]);
    ring_write(16'h1000 + 16'(2 * q + 1), value[127:64]);
    model.context_word[q] = value;
  endtask

  task automatic set_indices(int q, bit [15:0] producer, bit [15:0] consumer);
    ring_write(16'h2000 + 16'(q), {48'h0, producer});
    ring_write(16'h2100 + 16'(q), {48'h0, consumer});
    model.producer[q] = producer;
    model.consumer[q] = consumer;
  endtask

  task automatic set_group(int g, bit [255:0] value);
    for (int w = 0; w < 4; w++) ring_write(16'h3000 + 16'(4 * g + w), value[64*w +: 64]);
    model.group[g] = value;
  endtask

  task automatic setup_qp(int q, bit [1:0] state, int buffers, bit [15:0] pkey = 16'h0, bit [31:0] qkey = 32'h0);
    bit [127:0] value;
    bit [15:0] consumer;
    if (pkey == 0) pkey = {1'b1, 15'(random.next())};
    if (qkey == 0) qkey = {1'b0, 31'(random.next())};
    value = make_context(state, 1'b0, {16'(random.next()), 8'(q)}, pkey, qkey, 8'(random.next()));
    set_context(q, value);
    consumer = 16'(random.next());
    set_indices(q, consumer + 16'(buffers), consumer);
  endtask

  task automatic check_context(int q, string why);
    ring_expect(16'h1000 + 16'(2 * q), model.context_word[q][63:0], '1, $sformatf("QP %0d context word 0 %s", q, why));
    ring_expect(16'h1000 + 16'(2 * q + 1), model.context_word[q][127:64], '1, $sformatf("QP %0d context word 1 %s", q, why));
  endtask

  task automatic check_indices(int q, string why);
    ring_expect(16'h2000 + 16'(q), {48'h0, model.producer[q]}, '1, $sformatf("QP %0d producer index %s", q, why));
    ring_expect(16'h2100 + 16'(q), {48'h0, model.consumer[q]}, '1, $sformatf("QP %0d consumer index %s", q, why));
  endtask

  task automatic check_counters(string why);
    bit [63:0] data;
    int bad;
    bad = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      ring_read(16'h0110 + 16'(i), data);
      if (data !== {32'h0, model.counter[i]}) begin
        fail($sformatf("counter %s reads %0d, expected %0d (%s)", counter_name(i), data, model.counter[i], why));
        bad++;
      end
    end
    if (bad == 0)
      passed($sformatf("13 counters match the model %s (rx %0d, delivered %0d, tx %0d)", why, model.counter[CNT_RX_PACKETS],
                       model.counter[CNT_DELIVERED], model.counter[CNT_TX_HEADERS]));
  endtask

  task automatic enable_core();
    ring_write(16'h0101, 64'h1_0000_0000);
    model.invalidate(24'h0, 1'b1);
    ring_write(16'h0100, 64'h1);
  endtask

  task automatic invalidate_handle(bit [23:0] handle);
    ring_write(16'h0101, {40'h0, handle});
    model.invalidate(handle, 1'b0);
  endtask

  // Stimulus
  function automatic bit [23:0] new_handle(int index);
    bit [23:0] handle;
    handle = {16'(random.next()), 8'(index)};
    model.host_entry[handle] = make_ah_entry(48'(random.next64()), 48'(random.next64()), {8'd10, 24'(random.next())},
                                             {8'd10, 24'(random.next())}, 8'(random.next()), 8'(random.range(1, 255)),
                                             16'(random.next()), random.next64());
    return handle;
  endfunction

  function automatic void queue_wr(bit [7:0] qp, bit [23:0] handle, int length = -1, bit check_latency = 0);
    wr_item w;
    bit [31:0] qkey;
    w = new();
    if (length < 0) length = random.range(0, MAX_PAYLOAD);
    qkey = random.next();
    w.data = make_work_request(qp, handle, 24'(random.next()), qkey, 16'(length), 16'(random.next()), random.chance(30),
                               7'(random.next()));
    w.check_latency = check_latency;
    wr_items.push_back(w);
  endfunction

  function automatic rx_packet unicast_packet(int q, int length);
    rx_packet p;
    bit [127:0] c;
    c = model.context_word[q];
    p = new();
    p.dmac = 48'(random.next64());
    p.smac = 48'(random.next64());
    p.tclass = 8'(random.next());
    p.ttl = 8'(random.range(1, 255));
    p.sip = {8'd10, 24'(random.next())};
    p.dip = {8'd10, 24'(random.next())};
    p.sport = 16'(random.next());
    p.solicited = random.chance(30);
    p.pkey = {c[47] ? random.chance(50) : 1'b1, c[46:32]};
    p.dest_qpn = c[31:8];
    p.psn = 24'(random.next());
    p.qkey = c[79:48];
    p.src_qpn = 24'(random.next());
    p.length = length;
    p.loopback = random.chance(10);
    return p;
  endfunction

  function automatic rx_packet multicast_packet(bit [31:0] address, int length, bit [15:0] pkey, bit [31:0] qkey);
    rx_packet p;
    p = unicast_packet(0, length);
    p.dip = address;
    p.dest_qpn = 24'hFF_FFFF;
    p.pkey = pkey;
    p.qkey = qkey;
    return p;
  endfunction

  function automatic void queue_packet(rx_packet p);
    p.id = next_packet_id++;
    p.build(random);
    model.receive(p);
    p.make_beats(random, open_truncated_packet, rx_beats);
    open_truncated_packet = p.no_last ? p.id : -1;
  endfunction

  function automatic void queue_doorbell(int q, bit [15:0] producer, int max_wait = 0);
    db_item d;
    d = new();
    d.qp = 8'(q);
    d.producer = producer;
    d.max_wait = max_wait;
    db_items.push_back(d);
  endfunction

  function automatic void inject_fill(bit [23:0] handle, bit [255:0] data);
    fill_item f;
    f = new();
    f.handle = handle;
    f.data = data;
    f.ready_cycle = 0;
    fill_items.push_front(f);
  endfunction

  function automatic bit busy();
    bit replicas_due;
    replicas_due = 0;
    foreach (model.expected_replicas[i]) if (!model.expected_replicas[i].optional) replicas_due = 1;
    return rx_beats.size() != 0 || wr_items.size() != 0 || db_items.size() != 0 || fill_items.size() != 0 ||
           model.expected_headers.size() != 0 || model.expected_fill_requests.size() != 0 || model.pending_wr.size() != 0 ||
           replicas_due || dma_current != null || cq_expect.size() != 0 || tx_beat != 0 ||
           rx_tvalid || wr_valid || db_valid || fill_valid || dma_valid === 1'b1 || cq_valid === 1'b1 || tx_tvalid === 1'b1;
  endfunction

  function automatic string pending_summary();
    return $sformatf("rx beats %0d, work requests %0d, doorbells %0d, fills %0d, headers due %0d, fill requests due %0d, replicas due %0d, completions due %0d, model errors %0d",
                     rx_beats.size(), wr_items.size() + model.pending_wr.size(), db_items.size(), fill_items.size(),
                     model.expected_headers.size(), model.expected_fill_requests.size(), model.expected_replicas.size(),
                     cq_expect.size(), model.model_errors);
  endfunction

  // Wait until every queue is drained and the outputs have been idle a while
  task automatic wait_quiet(int limit = 20000, int idle = 40);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < idle) begin
      @(posedge clk);
      waited++;
      if (busy()) quiet = 0;
      else quiet++;
      if (waited > limit) begin
        fail($sformatf("not quiet after %0d cycles: %s", limit, pending_summary()));
        break;
      end
    end
    while (model.expected_replicas.size() != 0 && model.expected_replicas[0].optional) begin
      note($sformatf("optional replica of packet %0d to QP %0d was skipped", model.expected_replicas[0].packet_id,
                     model.expected_replicas[0].qp));
      void'(model.expected_replicas.pop_front());
    end
    skipped_packet = -1;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Resets
  // Reset pins change at the falling edge, so the edge counts above match the synchronizers
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n <= 1'b0;
    core_reset_requested = 1;
    model.core_reset();
    dma_current = null;
    cq_expect.delete();
    tx_beat = 0;
    tx_first_valid_cycle = -1;
    replicas_started = 0;
    completions_seen = 0;
    note("rst_n asserted");
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n <= 1'b1;
    note("rst_n released");
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_reset_requested = 1;
    note("ring_rst_n asserted");
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    note("ring_rst_n released");
  endtask

  // Wait for the first ring cycle after the ring reset ends
  task automatic wait_ring_reset_end();
    while (!(ring_rst_n && ring_high_edges >= 2)) @(posedge ring_clk);
    for (int t = 0; t < 256; t++) ring_waiting[t] = 0;
  endtask

  task automatic wait_core_reset_end();
    while (!(rst_n && core_high_edges >= 2)) @(posedge clk);
  endtask

  // Start-up shared by every run
  task automatic start_run();
    bit [63:0] data;
    repeat (40) @(posedge clk);
    fork
      core_reset_release();
      ring_reset_release();
    join
    wait_core_reset_end();
    wait_ring_reset_end();
    repeat (4) @(posedge ring_clk);
    ring_expect(16'h0000, 64'h0000_0000_5544_0001, '1, "ID");
    ring_expect(16'h0002, 64'h0, '1, "SCRATCH after reset");
    wait_core_served();
    ring_expect(16'h0001, 64'h0, '1, "STATUS after reset");
    check_counters("after reset");
    enable_core();
    ring_expect(16'h0001, 64'h2, '1, "STATUS after enable");
    passed("start-up: ID, SCRATCH, STATUS and counters read through the ring, core enabled");
  endtask

  // Poll STATUS until the node serves the core again
  task automatic wait_core_served();
    bit [63:0] data;
    for (int i = 0; i < 20; i++) begin
      ring_read(16'h0001, data);
      if (data[0] == 1'b0) return;
    end
    fail("STATUS[0] still reads 1 after 20 reads");
  endtask

  task automatic finish_run();
    wait_quiet();
    if (model.model_errors != 0) fail($sformatf("%0d model errors", model.model_errors));
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d checks, %0d errors, %0d rx beats, %0d headers, %0d completions, %0d ring retries", test_name, checks,
             errors, rx_beats_total, headers_seen, completions_seen, ring_retries);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Workload and throughput
  task automatic run_workload();
    bit [23:0] handles[16];
    real rx_rate;
    real tx_rate;
    note("workload: 16 receive QPs, 8 send QPs, 16 cached address handles");
    for (int q = 8; q < 24; q++) setup_qp(q, q < 16 ? QP_RTS : QP_RTR, 8000);
    for (int i = 0; i < 16; i++) handles[i] = new_handle(16 * i + 5);
    for (int i = 0; i < 16; i++) queue_wr(8'(8 + i % 8), handles[i]);
    wait_quiet();
    if (fill_requests_seen != 16) fail($sformatf("%0d fill requests while warming the cache, expected 16", fill_requests_seen));
    else passed("16 misses requested and filled");

    // keep both sources valid and both sinks ready through the window
    window_start = cycle + 1500;
    window_end = window_start + 6000;
    note($sformatf("sustained traffic, window %0d..%0d", window_start, window_end));
    while (cycle < window_end + 100) begin
      if (rx_beats.size() < 200) queue_packet(unicast_packet(random.range(8, 23), random.range(256, 4096)));
      if (wr_items.size() < 4) queue_wr(8'(random.range(8, 15)), handles[random.range(0, 15)]);
      @(posedge clk);
    end
    wait_quiet();
    rx_rate = 1000.0 * window_rx_beats / (window_end - window_start);
    tx_rate = 1000.0 * window_tx_beats / (window_end - window_start);
    $display("FIGURE rx_beats_per_kcycle %0.1f", rx_rate);
    $display("FIGURE tx_beats_per_kcycle %0.1f", tx_rate);
    $display("FIGURE dma_beats_per_kcycle %0.1f", 1000.0 * window_dma_beats / (window_end - window_start));
    if (rx_rate < 990.0) fail($sformatf("rx throughput %0.1f beats per 1000 cycles, below 990", rx_rate));
    else passed($sformatf("rx throughput %0.1f beats per 1000 cycles", rx_rate));
    if (tx_rate < 990.0) fail($sformatf("tx throughput %0.1f beats per 1000 cycles, below 990", tx_rate));
    else passed($sformatf("tx throughput %0.1f beats per 1000 cycles", tx_rate));
    check_counters("after the workload");
  endtask

  task automatic run_alternating();
    bit big;
    real rx_rate;
    note("alternating 4 KB and 256 B unicast packets at one beat per cycle");
    for (int q = 8; q < 16; q++) setup_qp(q, QP_RTR, 8000);
    window_start = cycle + 1200;
    window_end = window_start + 5600;
    big = 1;
    while (cycle < window_end + 100) begin
      if (rx_beats.size() < 150) begin
        queue_packet(unicast_packet(random.range(8, 15), big ? 4096 : 256));
        big = !big;
      end
      @(posedge clk);
    end
    wait_quiet();
    rx_rate = 1000.0 * window_rx_beats / (window_end - window_start);
    $display("FIGURE alt_rx_beats_per_kcycle %0.1f", rx_rate);
    $display("FIGURE alt_dma_beats_per_kcycle %0.1f", 1000.0 * window_dma_beats / (window_end - window_start));
    if (rx_rate < 990.0) fail($sformatf("alternating packets: %0.1f rx beats per 1000 cycles, below 990", rx_rate));
    else passed($sformatf("alternating packets: %0.1f rx beats per 1000 cycles", rx_rate));
    check_counters("after alternating packets");
  endtask

  // Multicast
  function automatic bit [31:0] group_address(bit used[64]);
    bit [31:0] address;
    do address = {4'hE, 28'(random.next())};
    while (used[group_hash(address)]);
    return address;
  endfunction

  task automatic run_multicast();
    bit [15:0] pkey;
    bit [31:0] qkey;
    bit used[64];
    bit [7:0] slots[16];
    bit [31:0] one;
    bit [31:0] sixteen;
    bit [31:0] same;
    bit [31:0] three;
    bit [31:0] empty;
    bit [31:0] collision;
    rx_packet p;
    longint span_one;
    longint span_sixteen;
    longint port_sixteen;
    longint allowed;
    int payload_beats;

    note("multicast: groups of 0, 1, 3 and 16 QPs, 16 slots to one QP, a hash collision");
    pkey = {1'b1, 15'(random.next())};
    qkey = {1'b0, 31'(random.next())};
    for (int q = 32; q < 56; q++) setup_qp(q, q % 2 ? QP_RTS : QP_RTR, 300, pkey, qkey);
    for (int g = 0; g < 64; g++) used[g] = 0;

    one = group_address(used);
    used[group_hash(one)] = 1;
    for (int s = 0; s < 16; s++) slots[s] = 8'(32 + s);
    slots[0] = 8'd48;
    set_group(group_hash(one), make_group(one, 1, slots));

    sixteen = group_address(used);
    used[group_hash(sixteen)] = 1;
    for (int s = 0; s < 16; s++) slots[s] = 8'(32 + s);
    set_group(group_hash(sixteen), make_group(sixteen, 16, slots));

    same = group_address(used);
    used[group_hash(same)] = 1;
    for (int s = 0; s < 16; s++) slots[s] = 8'd49;
    set_group(group_hash(same), make_group(same, 16, slots));

    three = group_address(used);
    used[group_hash(three)] = 1;
    for (int s = 0; s < 16; s++) slots[s] = 8'(36 + s);
    slots[0] = 8'd50;
    slots[1] = 8'd51;
    slots[2] = 8'd52;
    set_group(group_hash(three), make_group(three, 3, slots));

    empty = group_address(used);
    used[group_hash(empty)] = 1;
    for (int s = 0; s < 16; s++) slots[s] = 8'(32 + s);
    set_group(group_hash(empty), make_group(empty, 0, slots));

    // flip one bit in each of the two lowest hash fields, so the hash stays
    collision = three ^ 32'h0000_0041;
    if (group_hash(collision) != group_hash(three)) fail("bench: collision address has another hash");

    // write-port occupancy of one and of sixteen replicas
    payload_beats = 8;
    p = multicast_packet(one, 32 * payload_beats, pkey, qkey);
    queue_packet(p);
    wait_quiet();
    span_one = dma_last_cycle[p.id] - rx_first_cycle[p.id] + 1;
    p = multicast_packet(sixteen, 32 * payload_beats, pkey, qkey);
    queue_packet(p);
    wait_quiet();
    span_sixteen = dma_last_cycle[p.id] - rx_first_cycle[p.id] + 1;
    port_sixteen = dma_last_cycle[p.id] - dma_first_cycle[p.id] + 1;
    allowed = 16 * (payload_beats + 2) + (span_one - (payload_beats + 2)) + 4;
    $display("FIGURE mcast1_cycles %0d", span_one);
    $display("FIGURE mcast16_cycles %0d", span_sixteen);
    $display("FIGURE mcast16_write_port_cycles %0d", port_sixteen);
    $display("FIGURE mcast16_port_bound %0d", 16 * (payload_beats + 2));
    if (span_sixteen > allowed)
      fail($sformatf("256 B to 16 QPs took %0d cycles from first rx beat to last DMA beat, more than 16 x %0d plus the %0d-cycle latency of one replica",
                     span_sixteen, payload_beats + 2, span_one - (payload_beats + 2)));
    else
      passed($sformatf("256 B to 16 QPs: %0d cycles, write port busy %0d of 16 x %0d", span_sixteen, port_sixteen, payload_beats + 2));

    // sixteen consecutive replicas to one QP take consecutive buffers
    queue_packet(multicast_packet(same, 512, pkey, qkey));
    queue_packet(multicast_packet(same, 0, pkey, qkey));
    wait_quiet();
    passed("32 back-to-back replicas to QP 49 took consecutive WQE indices");

    // count 3 replicates only the first three slots
    for (int i = 0; i < 3; i++) queue_packet(multicast_packet(three, random.range(0, 700), pkey, qkey));
    wait_quiet();
    passed("group of 3 delivered to QPs 50, 51 and 52 only");

    // the base revision delivers loopback even with block_mcast_loopback set
    begin
      bit [127:0] c;
      c = model.context_word[50];
      c[2] = 1'b1;
      set_context(50, c);
      p = multicast_packet(three, 100, pkey, qkey);
      p.loopback = 1;
      p.src_qpn = c[31:8];
      queue_packet(p);
      wait_quiet();
      passed("loopback multicast to a QP with block_mcast_loopback set");
    end

    // unknown groups
    queue_packet(multicast_packet(empty, 300, pkey, qkey));
    queue_packet(multicast_packet(collision, 300, pkey, qkey));
    queue_packet(multicast_packet(collision, 64, pkey, qkey));
    queue_packet(multicast_packet(one, 64, pkey, qkey));
    wait_quiet();
    passed("count 0 and the colliding group dropped as UNKNOWN_GROUP, the next group delivered");

    // 4 KB to sixteen QPs
    p = multicast_packet(sixteen, 4096, pkey, qkey);
    queue_packet(p);
    queue_packet(unicast_packet(33, 1000));
    queue_packet(unicast_packet(34, 64));
    wait_quiet();
    $display("FIGURE mcast16_4k_write_port_cycles %0d", dma_last_cycle[p.id] - dma_first_cycle[p.id] + 1);
    passed("4 KB to 16 QPs followed by unicast packets");

    // random mix under DMA back-pressure
    dma_ready_percent = 70;
    rx_gap_percent = 10;
    for (int i = 0; i < 40; i++) begin
      case (random.range(0, 4))
        0: queue_packet(multicast_packet(sixteen, random.range(0, 600), pkey, qkey));
        1: queue_packet(multicast_packet(three, random.range(0, 2000), pkey, qkey));
        2: queue_packet(multicast_packet(same, random.range(0, 300), pkey, qkey));
        3: queue_packet(multicast_packet(one, random.range(0, 4096), pkey, qkey));
        default: queue_packet(unicast_packet(random.range(32, 55), random.range(0, 1500)));
      endcase
    end
    wait_quiet(40000);
    dma_ready_percent = 100;
    rx_gap_percent = 0;
    passed("40 mixed packets under DMA back-pressure");
    for (int q = 32; q < 56; q += 7) check_indices(q, "after multicast");
    check_counters("after multicast");
  endtask

  // Address-handle cache
  task automatic wait_fill_request();
    int waited;
    waited = 0;
    while ((model.expected_fill_requests.size() != 0 || fill_items.size() == 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) fail("no fill request within 2000 cycles");
  endtask

  task automatic run_cache();
    bit [23:0] handles[12];
    bit [23:0] conflict;
    bit [23:0] wrong_tag;
    bit [23:0] wrong_index;
    bit [255:0] stale;
    bit invalidate_done;
    longint headers_before;
    longint burst_span;

    note("address-handle cache: misses, hits, wrong fills, invalidation, core reset during a miss");
    for (int q = 1; q < 5; q++) setup_qp(q, QP_RTS, 10);
    setup_qp(5, QP_INIT, 10);
    for (int i = 0; i < 12; i++) handles[i] = new_handle(16 * i + 1);

    for (int i = 0; i < 8; i++) queue_wr(8'(1 + i % 4), handles[i]);
    wait_quiet();
    if (fill_requests_seen != 8) fail($sformatf("%0d fill requests for 8 cold handles", fill_requests_seen));
    else passed("8 cold handles missed and were filled in order");

    // isolated hits
    for (int i = 0; i < 8; i++) begin
      queue_wr(8'(1 + i % 4), handles[i], -1, 1);
      wait_quiet(500, 12);
    end

    // back-to-back hits
    headers_before = headers_seen;
    queue_wr(8'd1, handles[0], 4097);
    queue_wr(8'd2, handles[1], 65533);
    for (int i = 2; i < 32; i++) queue_wr(8'(1 + i % 4), handles[i % 8]);
    tx_burst_first = -1;
    tx_burst_measure = 1;
    wait_quiet();
    tx_burst_measure = 0;
    burst_span = tx_burst_last - tx_burst_first + 1;
    $display("FIGURE tx_burst_cycles_32_headers %0d", burst_span);
    if (burst_span > 64) fail($sformatf("32 hits took %0d cycles on the tx stream, one beat per cycle gives 64", burst_span));
    else passed($sformatf("32 back-to-back hits sent in %0d cycles", burst_span));

    // give QPs that differ only in index bits 6 and 7 their own send contexts
    for (int q = 0; q < 2; q++) begin
      setup_qp(65 + q, QP_RTS, 10);
      setup_qp(129 + q, QP_RTS, 10);
      setup_qp(193 + q, QP_RTS, 10);
    end
    for (int q = 0; q < 2; q++) begin
      queue_wr(8'(1 + q), handles[4 * q]);
      queue_wr(8'(65 + q), handles[4 * q + 1]);
      queue_wr(8'(129 + q), handles[4 * q + 2]);
      queue_wr(8'(193 + q), handles[4 * q + 3]);
    end
    wait_quiet();
    passed("headers of QPs 1, 65, 129, 193 and 2, 66, 130, 194 carry their own send contexts");

    // conflict miss in a direct-mapped entry
    conflict = {handles[0][23:8] ^ 16'h5A5A, handles[0][7:0]};
    model.host_entry[conflict] = model.host_entry[handles[1]] ^ {192'h0, random.next64()};
    queue_wr(8'd1, conflict);
    queue_wr(8'd1, handles[0]);
    queue_wr(8'd1, conflict);
    wait_quiet();
    passed("conflicting handles evict each other");

    // fills for other handles are discarded
    fill_hold = 1;
    queue_wr(8'd2, handles[9]);
    wait_fill_request();
    wrong_tag = {handles[9][23:8] ^ 16'h0001, handles[9][7:0]};
    wrong_index = {handles[9][23:8], handles[9][7:0] ^ 8'h01};
    model.host_entry[wrong_tag] = random.next256();
    inject_fill(wrong_tag, random.next256());
    inject_fill(wrong_index, random.next256());
    fill_hold = 0;
    wait_quiet();
    queue_wr(8'd2, wrong_tag);
    wait_quiet();
    inject_fill(handles[3], random.next256());
    wait_quiet();
    queue_wr(8'd3, handles[3]);
    queue_wr(8'd3, handles[2]);
    wait_quiet();
    passed("fills with other handles accepted and discarded, also with no miss outstanding");

    // invalidation
    invalidate_handle(handles[1]);
    queue_wr(8'd1, handles[1]);
    queue_wr(8'd1, handles[2]);
    wait_quiet();
    passed("AH_INVALIDATE of one handle: that handle misses, the others hit");
    ring_write(16'h0101, 64'h1_0000_0000);
    model.invalidate(24'h0, 1'b1);
    for (int i = 0; i < 4; i++) queue_wr(8'(1 + i), handles[i]);
    wait_quiet();
    passed("AH_INVALIDATE of all entries: every handle misses");

    // a work request on a QP not in RTS is looked up, filled on a miss, then dropped
    queue_wr(8'd5, handles[0]);
    queue_wr(8'd5, handles[5]);
    queue_wr(8'd4, handles[5]);
    wait_quiet();
    passed("work requests on a QP in INIT dropped after their lookup, the miss still filled");

    // clearing CONTROL.enable keeps the outstanding miss
    fill_hold = 1;
    queue_wr(8'd2, handles[6]);
    wait_fill_request();
    ring_write(16'h0100, 64'h0);
    fill_hold = 0;
    wait_quiet();
    ring_expect(16'h0001, 64'h0, '1, "STATUS with enable clear");
    queue_wr(8'd2, handles[6]);
    wait_cycles(100);
    if (wr_items.size() == 0) fail("work request accepted while CONTROL.enable was 0");
    ring_write(16'h0100, 64'h1);
    wait_quiet();
    passed("fill of the outstanding miss taken after CONTROL.enable was cleared, work requests held until it was set");

    // AH_INVALIDATE waits for the outstanding fill
    fill_hold = 1;
    queue_wr(8'd3, handles[7]);
    wait_fill_request();
    invalidate_done = 0;
    fork
      begin
        invalidate_handle(handles[7]);
        invalidate_done = 1;
      end
    join_none
    wait_cycles(100);
    queue_wr(8'd3, handles[2]);
    wait_cycles(50);
    if (invalidate_done) fail("AH_INVALIDATE answered while a miss waited for its fill");
    if (wr_items.size() == 0) fail("work request accepted while AH_INVALIDATE waited");
    fill_hold = 0;
    while (!invalidate_done) @(posedge clk);
    wait_quiet();
    queue_wr(8'd3, handles[7]);
    wait_quiet();
    passed("AH_INVALIDATE answered only after the outstanding fill, and the handle then misses");
    check_counters("before the core reset");

    // core reset between a fill request and its fill
    fill_hold = 1;
    queue_wr(8'd3, handles[10]);
    wait_fill_request();
    stale = fill_items[0].data;
    fill_items.delete();
    fill_hold = 0;
    core_reset_assert();
    wait_cycles(3);
    queue_wr(8'd4, handles[4]);
    inject_fill(handles[10], stale);
    wait_cycles(20);
    core_reset_release();
    wait_core_reset_end();
    for (int i = 0; i < 60; i++) begin
      @(posedge clk);
      if (wr_items.size() == 0) begin
        fail("work request accepted after a core reset before CONTROL.enable was set");
        break;
      end
    end
    if (fill_items.size() != 0) fail("fill not accepted within 60 cycles after the core reset");
    else passed("after the core reset wr_ready stays low and the old fill is accepted and discarded");
    wait_core_served();
    ring_expect(16'h0001, 64'h0, '1, "STATUS before enable");
    ring_expect(16'h0100, 64'h0, '1, "CONTROL after a core reset");
    check_counters("after the core reset");

    fill_hold = 1;
    enable_core();
    wait_fill_request();
    if (fill_items[0].handle != handles[4]) fail("first miss after the reset is not for the waiting request");
    inject_fill(handles[10], stale);
    fill_hold = 0;
    wait_quiet();
    passed("old fill offered during the new miss on another handle is discarded");

    model.host_entry[handles[10]] = random.next256();
    queue_wr(8'd3, handles[10]);
    wait_quiet();
    passed("the handle whose fill was cut by the reset misses again and takes the new entry");
    check_counters("end of the cache run");
  endtask

  // Claims racing doorbells
  task automatic run_claims();
    bit [15:0] pkey;
    bit [31:0] qkey;
    bit used[64];
    bit [7:0] slots[16];
    bit [31:0] interleaved;
    bit [31:0] grouped;
    bit [31:0] starving;
    rx_packet p;
    bit [15:0] planned[256];
    int first;
    bit [31:0] pairs;
    bit [63:0] value;
    bit [15:0] previous;

    note("claims: back-to-back claims to QPs 4..7 with doorbells to neighbour lanes");
    pkey = {1'b1, 15'(random.next())};
    qkey = {1'b0, 31'(random.next())};
    for (int g = 0; g < 64; g++) used[g] = 0;
    for (int q = 4; q < 8; q++) setup_qp(q, QP_RTR, 100, pkey, qkey);
    setup_qp(8, QP_RTR, 100, pkey, qkey);

    interleaved = group_address(used);
    used[group_hash(interleaved)] = 1;
    for (int s = 0; s < 16; s++) slots[s] = 8'(4 + s % 4);
    set_group(group_hash(interleaved), make_group(interleaved, 16, slots));
    grouped = group_address(used);
    used[group_hash(grouped)] = 1;
    for (int s = 0; s < 16; s++) slots[s] = 8'(4 + s / 4);
    set_group(group_hash(grouped), make_group(grouped, 16, slots));

    for (int q = 0; q < 256; q++) planned[q] = model.producer[q];
    for (int offset = 0; offset < 8; offset++) begin
      p = multicast_packet(offset % 2 ? grouped : interleaved, 32 * (offset % 3), pkey, qkey);
      queue_packet(p);
      while (!rx_first_cycle.exists(p.id)) @(posedge clk);
      wait_cycles(offset);
      // doorbells go to QPs 4, 5 and 7 while a ring write lands on QP 6
      for (int k = 0; k < 24; k++) begin
        int q;
        q = 4 + (k % 3 == 2 ? 3 : k % 3);
        planned[q] = planned[q] + 1;
        queue_doorbell(q, planned[q], DOORBELL_WAIT_LIMIT);
      end
      planned[6] = planned[6] + 7;
      ring_write(16'h2006, {48'h0, planned[6]});
      model.producer[6] = planned[6];
      wait_quiet();
      for (int q = 4; q < 8; q++) check_indices(q, $sformatf("after claims and doorbells at offset %0d", offset));
    end
    passed($sformatf("8 rounds of 16 claims to QPs 4..7 against doorbells and a ring write, longest doorbell wait %0d cycles",
                     db_max_wait_seen));

    // a doorbell taken before a packet arrives is seen by its claim
    setup_qp(9, QP_RTR, 0, pkey, qkey);
    queue_doorbell(9, model.producer[9] + 16'd1);
    while (db_items.size() != 0) @(posedge clk);
    wait_cycles(12);
    queue_packet(unicast_packet(9, 64));
    queue_packet(unicast_packet(9, 64));
    wait_quiet();
    check_indices(9, "after one posted buffer and two packets");
    passed("doorbell then two packets: one delivered, one NO_BUFFER");

    // directed cases from the claim-model counterexamples
    note("claims: counterexample cases of the claim models");
    for (int q = 4; q < 8; q++) set_indices(q, q < 6 ? 16'd2 : 16'd0, 16'd0);
    pairs = group_address(used);
    used[group_hash(pairs)] = 1;
    for (int s = 0; s < 16; s++) slots[s] = 8'(4 + s % 2);
    set_group(group_hash(pairs), make_group(pairs, 4, slots));
    queue_packet(multicast_packet(pairs, 64, pkey, qkey));
    wait_quiet();
    for (int q = 4; q < 8; q++) check_indices(q, "after claims to QPs 4, 5, 4, 5");
    passed("case 3: back-to-back claims to two lanes of one word took WQE indices 0, 0, 1, 1");

    set_indices(4, 16'd1, 16'd0);
    set_indices(5, 16'd0, 16'd0);
    slots[0] = 8'd4;
    for (int s = 1; s < 16; s++) slots[s] = 8'd5;
    set_group(group_hash(pairs), make_group(pairs, 5, slots));
    queue_doorbell(5, 16'd3);
    while (db_items.size() != 0) @(posedge clk);
    wait_cycles(10);
    queue_packet(multicast_packet(pairs, 32, pkey, qkey));
    wait_quiet();
    check_indices(4, "after a doorbell on the neighbour lane");
    check_indices(5, "after a doorbell and four claims");
    passed("case 4: doorbell on QP 5, then claims to QP 4 and four to QP 5: three buffers taken, one NO_BUFFER");

    set_indices(5, 16'd8, 16'd0);
    for (int s = 0; s < 16; s++) slots[s] = 8'd5;
    set_group(group_hash(pairs), make_group(pairs, 16, slots));
    p = multicast_packet(pairs, 0, pkey, qkey);
    queue_packet(p);
    while (!rx_first_cycle.exists(p.id)) @(posedge clk);
    ring_read(16'h2105, value);
    if (value > 64'd8) fail($sformatf("consumer index of QP 5 read as %0d while claims ran, outside 0..8", value));
    wait_quiet();
    check_indices(5, "after 16 claims against 8 buffers");
    passed($sformatf("case 5: ring read of the consumer index during claims returned %0d, claims took WQE 0..7", value));

    // doorbells for other words enter during a flood of failing claims
    note("claims: 16-QP group with empty queues under back-to-back packets, doorbells to other words");
    for (int q = 32; q < 48; q++) setup_qp(q, QP_RTR, 0, pkey, qkey);
    for (int q = 100; q < 109; q++) setup_qp(q, QP_RTR, 0, pkey, qkey);
    starving = group_address(used);
    used[group_hash(starving)] = 1;
    for (int s = 0; s < 16; s++) slots[s] = 8'(32 + s);
    set_group(group_hash(starving), make_group(starving, 16, slots));
    for (int q = 0; q < 256; q++) planned[q] = model.producer[q];
    db_max_wait_seen = 0;
    first = next_packet_id;
    for (int i = 0; i < 14; i++) queue_packet(multicast_packet(starving, random.range(256, 286), pkey, qkey));
    while (!rx_first_cycle.exists(first)) @(posedge clk);
    wait_cycles(20);

    // case 1: a ring read of QP 100's producer index meets its doorbell
    previous = planned[100];
    for (int k = 0; k < 24; k++) begin
      int q;
      q = 100 + k % 4;
      planned[q] = planned[q] + 1;
      queue_doorbell(q, planned[q], DOORBELL_WAIT_LIMIT);
    end
    ring_read(16'h2064, value);
    if (value < previous || value > planned[100]) fail($sformatf("producer index of QP 100 read as %0d during its doorbells, outside %0d..%0d",
                                                                  value, previous, planned[100]));
    // keep ring index reads waiting beside the doorbells
    for (int i = 0; i < 4; i++) begin
      bit [63:0] other;
      ring_read(16'h2100 + 16'(101 + i % 3), other);
      if (other != {48'h0, model.consumer[101 + i % 3]})
        fail($sformatf("consumer index of QP %0d read as %0d during the flood", 101 + i % 3, other));
    end
    ring_write(16'h2000 + 16'd108, {48'h0, model.consumer[108] + 16'd3});
    model.producer[108] = model.consumer[108] + 16'd3;
    wait_quiet();
    passed($sformatf("cases 1 and 2: 24 doorbells entered during 224 failing claims, longest wait %0d cycles, ring read %0d",
                     db_max_wait_seen, value));
    for (int q = 100; q < 109; q++) check_indices(q, "after doorbells during the flood");

    // read an index while a long flood of claims runs
    note("claims: ring index read during 60 packets of 16 failing claims");
    first = next_packet_id;
    for (int i = 0; i < 60; i++) queue_packet(multicast_packet(starving, random.range(0, 30), pkey, qkey));
    while (!rx_first_cycle.exists(first + 4)) @(posedge clk);
    ring_read(16'h2100 + 16'd40, value);
    if (value != {48'h0, model.consumer[40]})
      fail($sformatf("consumer index of QP 40 read as %0d during the flood", value));
    if (rx_current_packet >= first + 40)
      fail($sformatf("ring index read answered only at packet %0d of 60, after the flood had nearly ended", rx_current_packet - first));
    else
      passed($sformatf("ring index read answered at packet %0d of 60 of the flood", rx_current_packet - first));
    wait_quiet();
    for (int q = 100; q < 109; q += 2) queue_packet(unicast_packet(q, 96));
    wait_quiet();
    passed("packets to the QPs that got doorbells during the flood are delivered");
    check_counters("end of the claims run");
  endtask

  // Drops and error completions
  task automatic three_then_good(string reason, rx_packet first, rx_packet second, rx_packet third);
    queue_packet(first);
    queue_packet(second);
    queue_packet(third);
    queue_packet(unicast_packet(10, random.range(64, 700)));
    wait_quiet();
    passed($sformatf("%s three times, then a good packet delivered", reason));
  endtask

  function automatic rx_packet variant(int kind);
    rx_packet p;
    p = unicast_packet(10, 256);
    case (kind)
      0: p.error_flag = 1;
      1: p.ethertype = 16'h86DD;
      2: p.version_ihl = 8'h46;
      3: p.protocol = 8'd6;
      4: p.dport = 16'd4790;
      5: p.opcode = 8'h04;
      6: p.tver = 4'd1;
      7: p.udp_length_adjust = 4;
      8: p.length = 4100;
      11: p.length = 8200;
      9: begin
        p.length = 0;
        p.udp_length_adjust = -4;
        p.ip_length_adjust = -4;
      end
      default: begin
        p.stream_adjust = -(HEADER_BYTES + 256 - 32);
        p.no_last = 1;
      end
    endcase
    return p;
  endfunction

  task automatic run_drops();
    bit [15:0] pkey;
    bit [31:0] qkey;
    bit used[64];
    bit [7:0] slots[16];
    bit [31:0] eight;
    bit [31:0] sixteen;
    bit [31:0] empty;
    bit [31:0] twelve;
    bit [31:0] six;
    rx_packet a;
    rx_packet b;
    rx_packet c;
    longint completions_before;
    longint starts_before;

    note("drops: each reason three times, then a good packet");
    pkey = {1'b1, 15'(random.next())};
    qkey = {1'b0, 31'(random.next())};
    for (int g = 0; g < 64; g++) used[g] = 0;
    setup_qp(10, QP_RTR, 600);
    setup_qp(14, QP_RTS, 600);
    setup_qp(11, QP_INIT, 10);
    setup_qp(12, QP_RESET, 10);
    setup_qp(13, QP_RTR, 10, {1'b0, 15'(random.next())});
    setup_qp(15, QP_RTR, 0);
    for (int q = 16; q < 32; q++) setup_qp(q, QP_RTR, 50, pkey, qkey);
    eight = group_address(used);
    used[group_hash(eight)] = 1;
    for (int s = 0; s < 16; s++) slots[s] = 8'(16 + s);
    set_group(group_hash(eight), make_group(eight, 8, slots));
    sixteen = group_address(used);
    used[group_hash(sixteen)] = 1;
    set_group(group_hash(sixteen), make_group(sixteen, 16, slots));
    empty = group_address(used);
    used[group_hash(empty)] = 1;
    set_group(group_hash(empty), make_group(empty, 0, slots));

    three_then_good("BAD_PACKET (error flag, EtherType, IPv4 version)", variant(0), variant(1), variant(2));
    three_then_good("BAD_PACKET (protocol, UDP port, opcode)", variant(3), variant(4), variant(5));
    three_then_good("BAD_PACKET (transport version, UDP length, payload over 4096)", variant(6), variant(7), variant(8));
    three_then_good("BAD_PACKET (UDP length below 32, header cut by a start beat, error flag)", variant(9), variant(10), variant(0));
    three_then_good("BAD_PACKET (payload of 8200 bytes in 259 beats)", variant(11), variant(11), variant(1));

    three_then_good("UNKNOWN_GROUP", multicast_packet(eight ^ 32'h0000_0041, 200, pkey, qkey),
                    multicast_packet(empty, 200, pkey, qkey), multicast_packet(sixteen ^ 32'h0000_0082, 0, pkey, qkey));
    set_group(group_hash(empty), make_group(empty, 20, slots));
    three_then_good("UNKNOWN_GROUP (count above 16)", multicast_packet(empty, 64, pkey, qkey),
                    multicast_packet(empty, 0, pkey, qkey), multicast_packet(empty, 1000, pkey, qkey));

    a = unicast_packet(10, 128);
    a.dest_qpn = a.dest_qpn ^ 24'h01_0000;
    three_then_good("BAD_QP (INIT, RESET, wrong QPN)", unicast_packet(11, 128), unicast_packet(12, 128), a);

    a = unicast_packet(10, 128);
    a.pkey = a.pkey ^ 16'h0001;
    b = unicast_packet(13, 128);
    b.pkey[15] = 1'b0;
    c = unicast_packet(10, 128);
    c.pkey = c.pkey ^ 16'h4000;
    three_then_good("PKEY (low bits, both limited members)", a, b, c);
    b = unicast_packet(13, 128);
    b.pkey[15] = 1'b1;
    queue_packet(b);
    wait_quiet();
    passed("limited-member context accepts a full-member P_Key");

    a = unicast_packet(10, 128);
    a.qkey = a.qkey ^ 32'h1;
    b = unicast_packet(10, 128);
    b.qkey = b.qkey ^ 32'h8000_0000;
    c = unicast_packet(14, 128);
    c.qkey = c.qkey + 32'd77;
    three_then_good("QKEY", a, b, c);

    three_then_good("NO_BUFFER", unicast_packet(15, 64), unicast_packet(15, 0), unicast_packet(15, 4096));
    queue_doorbell(15, model.producer[15] + 16'd1);
    while (db_items.size() != 0) @(posedge clk);
    wait_cycles(12);
    queue_packet(unicast_packet(15, 300));
    wait_quiet();
    passed("empty receive queue refilled by a doorbell, then delivered");

    a = unicast_packet(10, 1024);
    a.stream_adjust = 40;
    b = unicast_packet(14, 1024);
    b.stream_adjust = -100;
    c = unicast_packet(10, 2048);
    c.stream_adjust = -(HEADER_BYTES + 2048 - 40 * 32);
    c.no_last = 1;
    three_then_good("LENGTH (long stream, short stream, start of packet mid-packet)", a, b, c);
    a = unicast_packet(14, 512);
    a.no_last = 1;
    queue_packet(a);
    queue_packet(unicast_packet(10, 100));
    wait_quiet();
    passed("LENGTH: every byte received but no tlast before the next start beat");

    // streams ending on byte 31 or 0 of a beat, which a consistent packet never does
    a = unicast_packet(10, 1024);
    a.stream_adjust = 1;
    b = unicast_packet(14, 1024);
    b.stream_adjust = 2;
    c = unicast_packet(10, 1024);
    c.stream_adjust = -30;
    three_then_good("LENGTH (streams ending on the last byte of a beat and one byte after)", a, b, c);
    a = unicast_packet(14, 1000);
    a.stream_adjust = -(HEADER_BYTES + 1000 - 31 * 32 - 31);
    b = unicast_packet(10, 64);
    b.stream_adjust = 33;
    c = unicast_packet(14, 3);
    c.stream_adjust = 1;
    three_then_good("LENGTH (short stream ending on byte 31, long streams of short packets)", a, b, c);

    // length error on multicast packets
    a = multicast_packet(eight, 2048, pkey, qkey);
    a.stream_adjust = 64;
    queue_packet(a);
    wait_quiet();
    b = multicast_packet(sixteen, 1500, pkey, qkey);
    b.stream_adjust = -500;
    queue_packet(b);
    wait_quiet();
    c = multicast_packet(sixteen, 3000, pkey, qkey);
    c.stream_adjust = -(HEADER_BYTES + 3000 + c.pad() - 50 * 32);
    c.no_last = 1;
    queue_packet(c);
    queue_packet(unicast_packet(10, 64));
    wait_quiet();
    for (int q = 16; q < 32; q++) check_indices(q, "after multicast length errors");
    passed($sformatf("multicast length errors: replicas written %0d, %0d and %0d of 8, 16 and 16, each with error status",
                     replicas_of(a.id), replicas_of(b.id), replicas_of(c.id)));

    // alternate solicited bits and length errors over both buffers
    note("drops: back-to-back packets in both buffers, solicited bits and length errors alternating");
    dma_ready_percent = 60;
    for (int i = 0; i < 16; i++) begin
      int length;
      length = random.range(40, 900);
      a = i % 4 == 0 ? multicast_packet(eight, length, pkey, qkey) : unicast_packet(i % 2 ? 10 : 14, length);
      a.solicited = i % 2 == 0;
      case (i % 8)
        2, 3: a.stream_adjust = -random.range(1, length - 1);
        6: a.stream_adjust = random.range(1, 64);
        default: ;
      endcase
      queue_packet(a);
    end
    wait_quiet();
    dma_ready_percent = 100;
    passed("16 back-to-back packets with alternating solicited bits and length errors in both buffers");

    // send short packets to alternating buffers
    for (int i = 0; i < 12; i++) begin
      a = unicast_packet(i % 2 ? 10 : 14, i % 3);
      a.solicited = i % 4 < 2;
      if (i % 6 == 4) a.stream_adjust = -1;
      queue_packet(a);
    end
    wait_quiet();
    passed("12 packets of 0 to 2 bytes in alternating buffers, two of them a byte short");

    // start pairs of two-beat packets from idle in either buffer order
    // The second packet of each pair ends a byte or two early, so the two end points differ.
    for (int round = 0; round < 4; round++) begin
      queue_packet(unicast_packet(10, 0));
      a = unicast_packet(14, 0);
      a.stream_adjust = round < 2 ? -1 : -2;
      queue_packet(a);
      wait_quiet();
      queue_packet(unicast_packet(10, 2));
      wait_quiet();
    end
    passed("pairs of two-beat packets from idle, the first good and the second short, in both buffer orders");

    // unknown groups with a wrong stream length
    // The group check comes first, so these count as UNKNOWN_GROUP and never as LENGTH, also when the short
    // packet ends before the replicator has reached it.
    a = multicast_packet(eight ^ 32'h0000_0041, 300, pkey, qkey);
    a.stream_adjust = 40;
    b = multicast_packet(empty, 500, pkey, qkey);
    b.stream_adjust = -100;
    c = multicast_packet(sixteen ^ 32'h0000_0082, 64, pkey, qkey);
    c.stream_adjust = -1;
    three_then_good("UNKNOWN_GROUP with a wrong stream length", a, b, c);
    check_counters("after unknown groups with a wrong stream length");
    for (int i = 0; i < 4; i++) begin
      queue_packet(multicast_packet(empty, random.range(20, 40), pkey, qkey));
      a = multicast_packet(eight ^ 32'h0000_0041, 30, pkey, qkey);
      a.stream_adjust = -3;
      queue_packet(a);
      wait_quiet();
    end
    check_counters("after short unknown-group packets right behind others");

    // a replica that claims in the cycle after its packet's last beat
    // Twelve replicas of an empty payload hold the write port while a packet to six QPs streams into the other
    // buffer. The six QPs get replica contexts as the twelve complete, so over this range of lengths one of them
    // claims right after the six-QP packet's length verdict, in a cycle in which the buffer also holds back the
    // last payload write. Its completion must carry its own packet's verdict and must not wait for a later packet.
    note("drops: replicas that claim in the cycle after their packet's verdict");
    twelve = group_address(used);
    used[group_hash(twelve)] = 1;
    set_group(group_hash(twelve), make_group(twelve, 12, slots));
    six = group_address(used);
    used[group_hash(six)] = 1;
    set_group(group_hash(six), make_group(six, 6, slots));
    for (int q = 16; q < 32; q++) queue_doorbell(q, model.producer[q] + 16'd200);
    while (db_items.size() != 0) @(posedge clk);
    wait_cycles(12);
    for (int length = 1256; length <= 1400; length += 16) begin
      queue_packet(multicast_packet(twelve, 0, pkey, qkey));
      queue_packet(multicast_packet(six, length, pkey, qkey));
      wait_quiet(3000);
    end
    passed("six-QP packets of 1256 to 1400 bytes behind twelve empty replicas, every completion without a later packet");
    for (int length = 1256; length <= 1400; length += 16) begin
      queue_packet(multicast_packet(twelve, 0, pkey, qkey));
      queue_packet(multicast_packet(six, length, pkey, qkey));
      queue_packet(unicast_packet(10, 64));
      a = unicast_packet(10, 300);
      a.stream_adjust = -100;
      queue_packet(a);
      wait_quiet(3000);
    end
    passed("the same pairs followed by a short packet in the six-QP packet's buffer, every completion with its own verdict");
    check_counters("after replicas that claim right after the verdict");

    // completion credits run out, then return
    note("completion credits: hold every slot of the completion engine");
    cq_consume_enable = 0;
    completions_before = completions_seen;
    starts_before = replicas_started;
    for (int i = 0; i < 100; i++) queue_packet(unicast_packet(i % 2 ? 10 : 14, 64));
    wait_cycles(1500);
    if (completions_seen - completions_before != CQ_ENGINE_SLOTS)
      fail($sformatf("%0d completions sent on %0d credits", completions_seen - completions_before, CQ_ENGINE_SLOTS));
    else if (rx_beats.size() == 0)
      fail("all 100 packets were taken while completions were held");
    else
      passed($sformatf("%0d completions on %0d credits, %0d replicas written, rx held", completions_seen - completions_before,
                       CQ_ENGINE_SLOTS, replicas_started - starts_before));
    cq_consume_enable = 1;
    wait_quiet();
    passed("credits returned, all 100 packets completed in order");
    check_counters("end of the drops run");
  endtask

  function automatic int replicas_of(int id);
    return replicas_per_packet.exists(id) ? replicas_per_packet[id] : 0;
  endfunction

  // Register ring
  task automatic run_ring();
    bit [63:0] value;
    bit [63:0] data;
    bit [127:0] old_context;
    bit [127:0] new_context;
    bit [255:0] old_group;
    bit [255:0] new_group;
    int qps[$];
    int groups[$];
    bit [95:0] flits[$];
    bit [7:0] first_tag;
    bit [7:0] second_tag;
    bit [1:0] status;

    note("ring: every register and table through ring_in and ring_out");
    for (int i = 0; i < 4; i++) begin
      value = random.next64();
      ring_write(16'h0002, value);
      ring_expect(16'h0002, value, '1, "SCRATCH");
    end
    passed("SCRATCH written and read back 4 times");

    ring_write(16'h0100, 64'h0);
    ring_expect(16'h0100, 64'h0, '1, "CONTROL after clearing enable");
    ring_expect(16'h0001, 64'h0, '1, "STATUS with enable clear");
    ring_write(16'h0100, 64'h1);
    ring_expect(16'h0100, 64'h1, '1, "CONTROL after setting enable");
    ring_expect(16'h0001, 64'h2, '1, "STATUS with enable set");
    ring_expect(16'h0101, 64'h0, '1, "AH_INVALIDATE read");
    for (int a = 16'h011D; a <= 16'h011F; a++) ring_expect(16'(a), 64'h0, '1, "reserved counter address");
    passed("CONTROL, STATUS, AH_INVALIDATE and the reserved counter addresses");

    ring_expect_status(1'b1, 16'h0000, RING_ERROR, "write to ID");
    ring_expect_status(1'b1, 16'h0001, RING_ERROR, "write to STATUS");
    ring_expect_status(1'b1, 16'h0110, RING_ERROR, "write to a counter");
    ring_expect_status(1'b1, 16'h011E, RING_ERROR, "write to a reserved counter address");
    ring_expect(16'h0000, 64'h0000_0000_5544_0001, '1, "ID after a write");
    passed("writes to read-only registers answered ERROR");

    // contexts, whole 128 bits
    qps.push_back(0);
    qps.push_back(255);
    for (int i = 0; i < 14; i++) qps.push_back(random.range(1, 254));
    foreach (qps[i]) set_context(qps[i], {40'h0, 80'(random.next256()), 8'h0} | {120'h0, 3'b0, 5'(random.next())});
    foreach (qps[i]) check_context(qps[i], "after a ring write");
    passed($sformatf("%0d QP contexts written and read back", qps.size()));

    // word 0 is staged until word 1 is written
    set_context(77, {40'h0, 80'(random.next256()), 8'h2});
    old_context = model.context_word[77];
    new_context = {40'h0, 80'(random.next256()), 5'b0, 3'(random.next())};
    ring_write(16'h1000 + 16'd154, new_context[63:0]);
    check_context(77, "with only word 0 written");
    ring_write(16'h1000 + 16'd155, new_context[127:64]);
    model.context_word[77] = new_context;
    check_context(77, "after word 1");
    if (old_context == new_context) fail("bench: staging check used equal values");
    passed("context word 0 staged until word 1 is written");

    // indices
    foreach (qps[i]) set_indices(qps[i], 16'(random.next()), 16'(random.next()));
    foreach (qps[i]) check_indices(qps[i], "after a ring write");
    passed($sformatf("%0d producer and consumer index pairs written and read back", qps.size()));

    // group entries
    groups.push_back(0);
    groups.push_back(63);
    for (int i = 0; i < 6; i++) groups.push_back(random.range(1, 62));
    foreach (groups[i]) set_group(groups[i], {88'h0, 128'(random.next256()), 3'b0, 37'(random.next64())});
    foreach (groups[i])
      for (int w = 0; w < 4; w++)
        ring_expect(16'h3000 + 16'(4 * groups[i] + w), model.group[groups[i]][64*w +: 64], '1,
                    $sformatf("group %0d word %0d", groups[i], w));
    set_group(5, {88'h0, 128'(random.next256()), 3'b0, 37'(random.next64())});
    old_group = model.group[5];
    new_group = {88'h0, 128'(random.next256()), 3'b0, 37'(random.next64())};
    for (int w = 0; w < 3; w++) ring_write(16'h3000 + 16'(20 + w), new_group[64*w +: 64]);
    for (int w = 0; w < 4; w++) ring_expect(16'h3000 + 16'(20 + w), old_group[64*w +: 64], '1, "group 5 with words 0..2 staged");
    ring_write(16'h3000 + 16'd23, new_group[255:192]);
    model.group[5] = new_group;
    for (int w = 0; w < 4; w++) ring_expect(16'h3000 + 16'(20 + w), new_group[64*w +: 64], '1, "group 5 after word 3");
    passed($sformatf("%0d group entries written and read back, words 0..2 staged", groups.size() + 1));

    check_counters("through the ring");

    // unmapped addresses
    ring_expect_status(1'b0, 16'h0003, RING_ERROR, "read of 0x0003");
    ring_expect_status(1'b0, 16'h0102, RING_ERROR, "read of 0x0102");
    ring_expect_status(1'b0, 16'h0120, RING_ERROR, "read of 0x0120");
    ring_expect_status(1'b0, 16'h1200, RING_ERROR, "read of 0x1200");
    ring_expect_status(1'b0, 16'h2200, RING_ERROR, "read of 0x2200");
    ring_expect_status(1'b0, 16'h3100, RING_ERROR, "read of 0x3100");
    ring_expect_status(1'b1, 16'h8000, RING_ERROR, "write of 0x8000");
    ring_expect_status(1'b1, 16'hFFFF, RING_ERROR, "write of 0xFFFF");
    passed("8 unmapped addresses answered ERROR");

    // flits for other nodes pass through
    for (int h = 1; h < 16; h++) flits.push_back(ring_flit(h % 2 ? FLIT_READ : FLIT_WRITE, 4'(h), 2'(random.next()),
                                                            8'(random.next()), 16'(random.next()), random.next64()));
    for (int i = 0; i < 5; i++) flits.push_back({FLIT_OTHER, 94'(random.next256())});
    for (int i = 0; i < 5; i++) flits.push_back({FLIT_RESPONSE, 94'(random.next256())});
    ring_send(flits);
    repeat (4) @(posedge ring_clk);
    passed("25 flits for other nodes forwarded with hops reduced by one, responses and other kinds unchanged");

    // a second request while the node holds one comes back as RETRY in place
    first_tag = ring_next_tag;
    second_tag = first_tag + 8'd1;
    ring_next_tag = ring_next_tag + 8'd2;
    flits.delete();
    flits.push_back(ring_flit(FLIT_READ, 4'd0, RING_OK, first_tag, 16'h1000 + 16'(2 * qps[0]), 64'h0));
    flits.push_back(ring_flit(FLIT_READ, 4'd0, RING_OK, second_tag, 16'h0002, random.next64()));
    ring_expect_tag(flits[0]);
    ring_expect_tag(flits[1]);
    ring_send(flits);
    ring_wait(second_tag, status, data);
    if (status != RING_RETRY) fail($sformatf("second request while busy answered status %0d, expected RETRY", status));
    ring_wait(first_tag, status, data);
    if (status != RING_OK || data != model.context_word[qps[0]][63:0])
      fail($sformatf("first request answered status %0d data 0x%h", status, data));
    passed("second request while the node is busy answered RETRY in place, the first completed");

    // a response waits for an empty slot
    first_tag = ring_next_tag;
    ring_next_tag++;
    flits.delete();
    flits.push_back(ring_flit(FLIT_READ, 4'd0, RING_OK, first_tag, 16'h0000, 64'h0));
    ring_expect_tag(flits[0]);
    for (int i = 0; i < 40; i++) flits.push_back({FLIT_OTHER, 94'(random.next256())});
    ring_send(flits);
    ring_wait(first_tag, status, data);
    if (status != RING_OK || data != 64'h0000_0000_5544_0001) fail("ID read behind a full ring answered wrongly");
    else passed("response held while 40 slots were full, then inserted into an empty slot");

    // table accesses while packets flow
    note("ring: context and index accesses during traffic");
    for (int q = 200; q < 204; q++) setup_qp(q, QP_RTR, 200);
    for (int i = 0; i < 24; i++) queue_packet(unicast_packet(200 + i % 4, random.range(0, 1500)));
    for (int q = 200; q < 204; q++) check_context(q, "during traffic");
    for (int q = 210; q < 214; q++) setup_qp(q, QP_RTS, 5);
    wait_quiet();
    for (int q = 210; q < 214; q++) check_context(q, "written during traffic");
    for (int q = 200; q < 204; q++) check_indices(q, "after traffic");
    passed("context reads and writes during traffic");
    check_counters("end of the ring run");
  endtask

  // Resets
  task automatic feed_traffic(bit [23:0] handles[8]);
    while (!traffic_stop) begin
      if (rx_beats.size() == 0) queue_packet(unicast_packet(random.range(20, 27), random.range(512, 3000)));
      if (wr_items.size() < 2) queue_wr(8'(random.range(20, 27)), handles[random.range(0, 7)]);
      @(posedge clk);
    end
  endtask

  task automatic reset_setup(output bit [23:0] handles[8]);
    for (int q = 20; q < 28; q++) setup_qp(q, QP_RTS, 1000);
    for (int q = 28; q < 32; q++) setup_qp(q, QP_RTR, 50);
    for (int q = 120; q < 124; q++) setup_qp(q, QP_RTR, 20);
    for (int i = 0; i < 8; i++) handles[i] = new_handle(16 * i + 9);
    for (int i = 0; i < 8; i++) queue_wr(8'(20 + i), handles[i]);
    wait_quiet();
  endtask

  task automatic check_untouched(string why);
    for (int q = 20; q < 32; q++) check_context(q, why);
    for (int q = 120; q < 124; q++) check_context(q, why);
    for (int q = 28; q < 32; q++) check_indices(q, why);
    for (int q = 120; q < 124; q++) check_indices(q, why);
    passed($sformatf("16 contexts and 8 index pairs unchanged %s", why));
  endtask

  task automatic run_core_reset();
    bit [23:0] handles[8];
    int started;
    bit [127:0] old_context;
    bit [127:0] new_context;
    bit in_flight_done;
    bit [1:0] in_flight_status;

    note("core reset alone in mid-traffic");
    reset_setup(handles);
    traffic_stop = 0;
    fork
      feed_traffic(handles);
    join_none
    started = next_packet_id;
    while (!(next_packet_id >= started + 3 && rx_beat_in_packet >= 20 && rx_current_packet == next_packet_id - 1)) @(posedge clk);
    traffic_stop = 1;

    // a context write whose second word is in flight when the reset hits
    old_context = model.context_word[121];
    new_context = make_context(QP_RTR, 1'b0, {16'(random.next()), 8'd121}, {1'b1, 15'(random.next())}, random.next(), 8'd9);
    in_flight_done = 0;
    fork
      begin
        bit [63:0] data;
        bit [1:0] status;
        ring_write(16'h1000 + 16'd242, new_context[63:0]);
        ring_access(1'b1, 16'h1000 + 16'd243, new_context[127:64], data, status);
        in_flight_status = status;
        in_flight_done = 1;
      end
    join_none
    while (ring.next_id == 0 || ring.commands.size() != 0 || !ring_waiting[ring_next_tag - 8'd1] ||
           ring_request_flit[ring_next_tag - 8'd1][79:64] != 16'h1000 + 16'd243) @(posedge clk);
    wait_cycles(3);
    core_reset_assert();

    // offer a doorbell, a fill and a work request through the reset
    wait_cycles(5);
    queue_doorbell(28, 16'd5);
    inject_fill(handles[0], model.host_entry[handles[0]]);
    queue_wr(8'd23, handles[3]);

    // ring accesses during the core reset
    wait_cycles(8);
    ring_expect(16'h0001, 64'h1, 64'h1, "STATUS during core reset");
    ring_expect_status(1'b0, 16'h0110, RING_ERROR, "counter read during core reset");
    ring_expect_status(1'b1, 16'h1000 + 16'd240, RING_ERROR, "context write during core reset");
    ring_expect_status(1'b1, 16'h1000 + 16'd241, RING_ERROR, "context write during core reset");
    ring_expect_status(1'b1, 16'h2000 + 16'd120, RING_ERROR, "index write during core reset");
    value_check_scratch();
    passed("during core reset the ring answers core addresses with ERROR and ring registers normally");
    wait_cycles(10);
    core_reset_release();

    // the node serves the core again once STATUS[0] reads 0
    wait_core_reset_end();
    wait_core_served();
    ring_expect(16'h0100, 64'h0, '1, "CONTROL right after the core reset");
    passed("CONTROL reads 0 as soon as STATUS shows the core out of reset");

    for (int i = 0; i < 300 && rx_beats.size() != 0; i++) @(posedge clk);
    if (rx_beats.size() != 0) fail("remainder of the interrupted packet not taken within 300 cycles");
    else passed("remainder of the interrupted packet taken and discarded");
    while (db_items.size() != 0) @(posedge clk);
    while (fill_items.size() != 0) @(posedge clk);
    if (wr_items.size() == 0) fail("work request accepted before CONTROL.enable");
    ring_expect(16'h0001, 64'h0, '1, "STATUS after the core reset");
    check_counters("after the core reset");
    while (!in_flight_done) @(posedge clk);
    begin
      bit [63:0] low;
      bit [63:0] high;
      ring_read(16'h1000 + 16'd242, low);
      ring_read(16'h1000 + 16'd243, high);
      if ({high, low} == new_context) model.context_word[121] = new_context;
      else if ({high, low} != old_context)
        fail($sformatf("QP 121 context 0x%h after a write cut by the core reset, neither the old nor the new value", {high, low}));
      if (in_flight_status == RING_OK && {high, low} != new_context) fail("context write answered OK but not applied");
      passed($sformatf("context write cut by the core reset answered status %0d and applied %s", in_flight_status,
                       {high, low} == new_context ? "whole" : "not at all"));
    end
    check_untouched("after the core reset, indices zeroed");

    // deliver to the QP whose doorbell waited through the reset
    wait_cycles(12);
    for (int q = 20; q < 28; q++) begin
      bit [15:0] consumer;
      consumer = 16'(random.next());
      set_indices(q, consumer + 16'd1000, consumer);
    end
    queue_packet(unicast_packet(28, 512));
    queue_packet(unicast_packet(20, 4096));
    queue_packet(unicast_packet(29, 64));
    enable_core();
    wait_quiet();
    passed("after the core reset: waiting doorbell, work request and fill taken, new packets delivered or dropped as NO_BUFFER");
    check_counters("after traffic following the core reset");

    // second reset with accesses offered from the start
    core_reset_assert();
    wait_cycles(4);
    queue_doorbell(30, 16'd2);
    queue_packet(unicast_packet(31, 200));
    queue_wr(8'd21, handles[1]);
    wait_cycles(12);
    core_reset_release();
    wait_core_reset_end();
    while (db_items.size() != 0 || rx_beats.size() != 0) @(posedge clk);
    passed("doorbell and packet offered through the reset taken right after it");
    wait_cycles(12);
    queue_packet(unicast_packet(30, 300));
    wait_core_served();
    enable_core();
    wait_quiet();
    check_indices(30, "after the doorbell that waited through the reset");
    check_counters("after the second core reset");
    check_untouched("after the second core reset");

    // short core resets
    // A reset of a few cycles can end before the ring half has seen it. The last access that the ring passed to
    // the core must not run again after the reset, which leaves CONTROL and every index at 0. Each width is tried
    // with a CONTROL write and with an index write of a QP in INIT as the last access, after an odd and after an
    // even number of core accesses.
    note("core resets of 1 to 8 cycles after a ring write to the core");
    setup_qp(125, QP_INIT, 0);
    for (int width = 1; width <= 8; width++) begin
      for (int kind = 0; kind < 4; kind++) begin
        bit [63:0] data;
        if (kind >= 2) ring_read(16'h0110, data);
        if (kind % 2 == 0) ring_write(16'h0100, 64'h1);
        else ring_write(16'h2000 + 16'd125, {48'h0, 16'(random.range(1, 65535))});
        wait_cycles(random.range(0, 7));
        core_reset_assert();
        wait_cycles(width);
        core_reset_release();
        wait_core_reset_end();
        wait_core_served();
        wait_cycles(100);
        ring_read(16'h0100, data);
        if (data[0] !== 1'b0) fail($sformatf("CONTROL.enable reads 1 after a core reset of %0d cycles: the last ring write ran again", width));
        ring_read(16'h2000 + 16'd125, data);
        if (data !== 64'h0) fail($sformatf("QP 125 producer index reads %0d after a core reset of %0d cycles: the last ring write ran again", data, width));
      end
    end
    passed("CONTROL and the indices read 0 after core resets of 1 to 8 cycles, with no ring access replayed");
    check_counters("after the short core resets");
  endtask

  task automatic value_check_scratch();
    bit [63:0] value;
    value = random.next64();
    ring_write(16'h0002, value);
    ring_expect(16'h0002, value, '1, "SCRATCH during core reset");
  endtask

  task automatic run_ring_reset();
    bit [23:0] handles[8];
    bit [7:0] tag;
    bit [63:0] value;
    bit [95:0] flits[$];

    note("ring reset alone in mid-traffic");
    reset_setup(handles);
    traffic_stop = 0;
    fork
      feed_traffic(handles);
    join_none
    wait_cycles(600);

    ring_request(1'b0, 16'h0110, 64'h0, tag);
    ring_reset_assert();
    repeat (4) @(posedge ring_clk);
    flits.push_back(ring_flit(FLIT_WRITE, 4'd0, RING_OK, 8'hE0, 16'h1000 + 16'd240, random.next64()));
    flits.push_back(ring_flit(FLIT_WRITE, 4'd0, RING_OK, 8'hE1, 16'h1000 + 16'd241, random.next64()));
    flits.push_back(ring_flit(FLIT_WRITE, 4'd0, RING_OK, 8'hE2, 16'h2000 + 16'd121, random.next64()));
    flits.push_back(ring_flit(FLIT_OTHER, 4'd3, RING_OK, 8'hE3, 16'h0, random.next64()));
    ring_send(flits);
    repeat (8) @(posedge ring_clk);
    ring_reset_release();
    wait_ring_reset_end();

    // accesses in the first ring cycle after the reset ends
    ring_expect(16'h0002, 64'h0, '1, "SCRATCH right after the ring reset");
    value = random.next64();
    ring_write(16'h0002, value);
    ring_expect(16'h0002, value, '1, "SCRATCH right after the ring reset");
    ring_expect(16'h0100, 64'h1, '1, "CONTROL right after the ring reset");
    passed("ring accesses right after the ring reset, CONTROL kept");

    wait_cycles(400);
    traffic_stop = 1;
    wait_quiet();
    passed("traffic carried on through the ring reset");
    ring_expect(16'h0001, 64'h2, '1, "STATUS after the ring reset");
    check_counters("after the ring reset, not cleared");
    check_untouched("after the ring reset");

    // second ring reset with the core idle
    ring_reset_assert();
    repeat (6) @(posedge ring_clk);
    ring_reset_release();
    wait_ring_reset_end();
    ring_expect(16'h0000, 64'h0000_0000_5544_0001, '1, "ID right after the second ring reset");
    queue_packet(unicast_packet(31, 777));
    queue_wr(8'd22, handles[2]);
    wait_quiet();
    check_counters("after the second ring reset");
  endtask

  // Random mix under back-pressure
  task automatic run_mixed();
    bit [15:0] pkey;
    bit [31:0] qkey;
    bit used[64];
    bit [7:0] slots[16];
    bit [31:0] groups[3];
    bit [23:0] handles[24];
    longint stop_cycle;

    note("mixed traffic with random back-pressure, misses and doorbells");
    pkey = {1'b1, 15'(random.next())};
    qkey = {1'b0, 31'(random.next())};
    for (int g = 0; g < 64; g++) used[g] = 0;
    for (int q = 32; q < 48; q++) setup_qp(q, q % 3 ? QP_RTS : QP_RTR, 40, pkey, qkey);
    for (int i = 0; i < 3; i++) begin
      groups[i] = group_address(used);
      used[group_hash(groups[i])] = 1;
      for (int s = 0; s < 16; s++) slots[s] = 8'(32 + random.range(0, 15));
      set_group(group_hash(groups[i]), make_group(groups[i], i == 0 ? 2 : (i == 1 ? 5 : 16), slots));
    end
    for (int i = 0; i < 24; i++) handles[i] = new_handle(i < 16 ? 16 * i + 3 : 16 * (i - 16) + 3);

    rx_gap_percent = 20;
    dma_ready_percent = 70;
    tx_ready_percent = 60;
    fill_req_ready_percent = 50;
    fill_delay = 12;
    cq_consume_delay = 20;
    stop_cycle = cycle + 9000;
    while (cycle < stop_cycle) begin
      if (rx_beats.size() < 40) begin
        int length;
        length = random.chance(50) ? random.range(0, 128) : random.range(0, 4096);
        case (random.range(0, 3))
          0: queue_packet(multicast_packet(groups[random.range(0, 2)], length, pkey, qkey));
          default: queue_packet(unicast_packet(random.range(32, 47), length));
        endcase
      end
      if (wr_items.size() < 3) begin
        int q;
        q = random.range(32, 47);
        if (model.context_word[q][1:0] == QP_RTS) queue_wr(8'(q), handles[random.range(0, 23)]);
      end
      if (db_items.size() == 0 && random.chance(5)) begin
        int q;
        q = random.range(32, 47);
        queue_doorbell(q, model.producer[q] + 16'(random.range(1, 8)));
      end
      @(posedge clk);
    end
    wait_quiet(40000);
    rx_gap_percent = 0;
    dma_ready_percent = 100;
    tx_ready_percent = 100;
    fill_req_ready_percent = 100;
    passed($sformatf("mixed traffic: %0d headers, %0d completions, %0d fills", headers_seen, completions_seen, fills_taken));
    for (int q = 32; q < 48; q++) check_indices(q, "after mixed traffic");
    check_counters("end of the mixed run");
  endtask

  // Ring index latency
  // The claim unit answers at core edge 10 + W, counted from the first clk
  // edge after the take, where W (0 to 4) is the wait for a claim-loop slot.
  // The response leaves 4 ring edges after the first ring edge that follows.
  localparam int INDEX_ANSWER_EDGES = 10;
  localparam int INDEX_SLOT_WAIT_LIMIT = 4;
  localparam int INDEX_INSERT_EDGES = 4;

  realtime ring_rise_time;
  bit flood_running;
  int index_fastest;
  int index_slowest;
  int index_misses;

  always @(posedge ring_clk) ring_rise_time = $realtime;

  // Time one request from its take to its response
  task automatic watch_index_access(bit write, bit [15:0] address, bit claims_busy, string what);
    realtime taken;
    realtime earliest;
    realtime latest;
    realtime answered;
    int waited;
    int cycles;

    answered = -1.0;
    waited = 0;
    do begin
      @(negedge ring_clk);
      waited++;
    end while (!(ring_in_valid && ring_in_data[95:94] == (write ? FLIT_WRITE : FLIT_READ) && ring_in_data[93:90] == 4'd0 &&
                 ring_in_data[79:64] == address) && waited < RING_TIMEOUT);
    if (waited >= RING_TIMEOUT) begin
      fail($sformatf("%s: request never reached ring_in", what));
      return;
    end

    // the node samples the request at the next rising edge
    @(posedge ring_clk);
    taken = $realtime;
    fork
      begin
        repeat (INDEX_ANSWER_EDGES) @(posedge clk);
        @(posedge ring_clk);
        repeat (INDEX_INSERT_EDGES) @(posedge ring_clk);
        earliest = $realtime;
      end
      begin
        repeat (INDEX_ANSWER_EDGES + INDEX_SLOT_WAIT_LIMIT) @(posedge clk);
        @(posedge ring_clk);
        repeat (INDEX_INSERT_EDGES) @(posedge ring_clk);
        latest = $realtime;
      end
      begin
        int watched;
        watched = 0;
        while (answered < 0.0 && watched < RING_TIMEOUT) begin
          @(negedge ring_clk);
          watched++;
          if (ring_out_valid === 1'b1 && ring_out_data[95:94] == FLIT_RESPONSE && ring_out_data[79:64] == address)
            answered = ring_rise_time;
        end
      end
    join

    if (answered < 0.0) begin
      fail($sformatf("%s: no response within %0d ring cycles", what, RING_TIMEOUT));
      return;
    end
    cycles = int'((answered - taken) / RING_PERIOD_NS);
    if (!claims_busy) latest = earliest;
    if (answered < earliest - 0.001 || answered > latest + 0.001) begin
      index_misses++;
      fail($sformatf("%s: response after %0d ring cycles, bound %0d..%0d", what, cycles,
                     int'((earliest - taken) / RING_PERIOD_NS), int'((latest - taken) / RING_PERIOD_NS)));
    end else begin
      if (cycles < index_fastest) index_fastest = cycles;
      if (cycles > index_slowest) index_slowest = cycles;
      passed($sformatf("%s: response after %0d ring cycles, bound %0d..%0d", what, cycles,
                       int'((earliest - taken) / RING_PERIOD_NS), int'((latest - taken) / RING_PERIOD_NS)));
    end
  endtask

  // Read or write an index through the ring and time the response
  task automatic timed_index_access(bit write, bit [15:0] address, bit [15:0] value, bit claims_busy);
    bit [63:0] rdata;
    bit [1:0] status;
    string what;

    if (write) what = $sformatf("index write of 0x%04h", address);
    else what = $sformatf("index read of 0x%04h", address);
    if (claims_busy) what = {what, " in the flood"};
    fork
      ring_access(write, address, {48'h0, value}, rdata, status);
      watch_index_access(write, address, claims_busy, what);
    join
    if (status != RING_OK) fail($sformatf("%s answered status %0d", what, status));
    else if (!write && rdata !== {48'h0, value}) fail($sformatf("%s returned %0d, expected %0d", what, rdata, value));
  endtask

  // One access of four kinds, on lane 3 of the flood's words or on a member
  task automatic index_round(int round, int spare[$], int members[$], bit claims_busy);
    int q;
    bit [15:0] value;
    q = spare[round % spare.size()];
    value = 16'(random.next());
    case (round % 4)
      0: begin
        timed_index_access(1'b1, 16'h2000 + 16'(q), value, claims_busy);
        model.producer[q] = value;
      end
      1: begin
        timed_index_access(1'b1, 16'h2100 + 16'(q), value, claims_busy);
        model.consumer[q] = value;
      end
      2: timed_index_access(1'b0, 16'h2000 + 16'(q), model.producer[q], claims_busy);
      default: begin
        q = members[random.range(0, members.size() - 1)];
        timed_index_access(1'b0, 16'h2100 + 16'(q), model.consumer[q], claims_busy);
      end
    endcase
  endtask

  task automatic flood_feed(bit [31:0] address, bit [15:0] pkey, bit [31:0] qkey);
    while (flood_running) begin
      if (rx_beats.size() < 8) queue_packet(multicast_packet(address, random.range(0, 40), pkey, qkey));
      @(posedge clk);
    end
  endtask

  task automatic run_ring_flood();
    bit [15:0] pkey;
    bit [31:0] qkey;
    bit used[64];
    bit [7:0] slots[16];
    bit [31:0] flood_group;
    int members[$];
    int spare[$];
    int first;
    int packets;

    note("ring flood: index access latency with the claim loop idle, then under back-to-back 16-QP packets");
    pkey = {1'b1, 15'(random.next())};
    qkey = {1'b0, 31'(random.next())};
    for (int g = 0; g < 64; g++) used[g] = 0;

    // members take lanes 0..2 of words 24..29, and the ring works on lane 3
    for (int q = 96; q < 120; q++) begin
      if (q % 4 == 3) spare.push_back(q);
      else if (members.size() < 16) members.push_back(q);
    end
    foreach (members[i]) setup_qp(members[i], QP_RTR, 0, pkey, qkey);
    foreach (spare[i]) setup_qp(spare[i], QP_RTR, 0, pkey, qkey);
    flood_group = group_address(used);
    foreach (members[i]) slots[i] = 8'(members[i]);
    set_group(group_hash(flood_group), make_group(flood_group, 16, slots));

    index_fastest = 1000;
    index_slowest = 0;
    index_misses = 0;
    for (int round = 0; round < 8; round++) begin
      wait_cycles(random.range(0, 7));
      index_round(round, spare, members, 1'b0);
    end
    $display("FIGURE ring_index_idle_cycles %0d", index_slowest);
    if (index_misses == 0)
      passed($sformatf("8 index accesses with the claim loop idle answered after %0d..%0d ring cycles", index_fastest,
                       index_slowest));

    // keep 16 failing claims per packet going while the ring works
    flood_running = 1;
    first = next_packet_id;
    fork
      flood_feed(flood_group, pkey, qkey);
    join_none
    while (!rx_first_cycle.exists(first + 1)) @(posedge clk);
    wait_cycles(20);
    index_fastest = 1000;
    index_slowest = 0;
    index_misses = 0;
    for (int round = 0; round < 32; round++) begin
      wait_cycles(random.range(0, 11));
      index_round(round, spare, members, 1'b1);
    end
    flood_running = 0;
    packets = next_packet_id - first;
    wait_quiet();
    $display("FIGURE ring_index_flood_cycles %0d", index_slowest);
    if (index_misses == 0)
      passed($sformatf("32 index accesses during %0d packets of 16 failing claims answered after %0d..%0d ring cycles",
                       packets, index_fastest, index_slowest));

    foreach (spare[i]) check_indices(spare[i], "after the flood");
    for (int i = 0; i < 16; i += 5) check_indices(members[i], "after the flood");
    check_counters("end of the ring flood run");
  endtask

  // Header lengths seen on the tx stream
  bit length_watch;
  bit [15:0] watched_ip_field;
  int watched_length[$];
  int watched_ip_length[$];
  int watched_udp_length[$];

  always @(negedge clk) begin
    if (length_watch && core_monitors_active() && tx_tvalid === 1'b1 && tx_tready === 1'b1) begin
      if (tx_tuser[0] === 1'b1) begin
        watched_ip_field = {tx_tdata[8*16 +: 8], tx_tdata[8*17 +: 8]};
      end else if (tx_tlast === 1'b1) begin
        watched_length.push_back(int'(tx_tuser[40:25]));
        watched_ip_length.push_back(int'(watched_ip_field));
        watched_udp_length.push_back(int'({tx_tdata[8*6 +: 8], tx_tdata[8*7 +: 8]}));
      end
    end
  end

  // Poll a ring request sent outside the ring master
  task automatic wait_answer(bit [7:0] tag, int limit, output bit [1:0] status, output int waited);
    waited = 0;
    while (!ring_answered[tag] && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    status = ring_answered[tag] ? ring_answer_status[tag] : 2'd3;
  endtask

  task automatic run_send_limits();
    int lengths[$];
    bit [23:0] handles[4];
    bit [7:0] tag;
    bit [7:0] other_tag;
    bit [1:0] status;
    int waited;
    int ready_cycles;
    longint headers_before;
    longint fills_before;
    longint released;

    note("send limits: lengths above the 4 KB MTU, AH_INVALIDATE behind a withheld fill");
    setup_qp(12, QP_RTS, 10);
    for (int i = 0; i < 4; i++) handles[i] = new_handle(16 * i + 7);
    queue_wr(8'd12, handles[0]);
    wait_quiet();

    // lengths over the MTU go out as given, the length fields wrap modulo 2^16
    lengths = '{4096, 4097, 8191, 65480, 65481, 65500, 65501, 65535};
    watched_length.delete();
    watched_ip_length.delete();
    watched_udp_length.delete();
    length_watch = 1;
    foreach (lengths[i]) queue_wr(8'd12, handles[0], lengths[i]);
    wait_quiet();
    length_watch = 0;
    if (watched_length.size() != lengths.size()) begin
      fail($sformatf("%0d headers seen for %0d long work requests", watched_length.size(), lengths.size()));
    end else begin
      int bad;
      bad = 0;
      foreach (lengths[i]) begin
        int padded;
        padded = lengths[i] + pad_of(lengths[i]);
        if (watched_length[i] != lengths[i] || watched_ip_length[i] != (52 + padded) % 65536 ||
            watched_udp_length[i] != (32 + padded) % 65536) begin
          bad++;
          fail($sformatf("length %0d: tx_tuser length %0d, IPv4 total length %0d, UDP length %0d, expected %0d, %0d, %0d",
                         lengths[i], watched_length[i], watched_ip_length[i], watched_udp_length[i], lengths[i],
                         (52 + padded) % 65536, (32 + padded) % 65536));
        end else begin
          note($sformatf("length %0d: IPv4 total length %0d, UDP length %0d", lengths[i], watched_ip_length[i],
                         watched_udp_length[i]));
        end
      end
      if (bad == 0) passed("8 lengths from 4,096 to 65,535 bytes sent as given, IPv4 length wraps above 65,480 and UDP above 65,500");
    end

    // the invalidate waits on the outstanding miss and on the request behind it
    fill_hold = 1;
    queue_wr(8'd12, handles[1]);
    queue_wr(8'd12, handles[2]);
    for (int i = 0; i < 200 && wr_items.size() != 0; i++) @(posedge clk);
    if (wr_items.size() != 0) fail("second work request not taken behind the miss");
    wait_fill_request();
    headers_before = headers_seen;
    fills_before = fills_taken;
    ring_request(1'b1, 16'h0101, {40'h0, handles[1]}, tag);
    note("AH_INVALIDATE sent with the fill withheld");
    ready_cycles = 0;
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      if (wr_ready !== 1'b0) ready_cycles++;
      if (i == 1000) begin
        ring_request(1'b0, 16'h0002, 64'h0, other_tag);
        wait_answer(other_tag, 20, status, waited);
        if (status != RING_RETRY) fail($sformatf("SCRATCH read while AH_INVALIDATE waited answered status %0d, expected RETRY", status));
        else passed("SCRATCH read while AH_INVALIDATE waited answered RETRY");
      end
    end
    if (ring_answered[tag]) fail("AH_INVALIDATE answered while its miss had no fill");
    if (ready_cycles != 0) fail($sformatf("wr_ready high in %0d cycles while AH_INVALIDATE waited", ready_cycles));
    if (headers_seen != headers_before) fail("header sent while its fill was withheld");
    if (!ring_answered[tag] && ready_cycles == 0)
      passed("AH_INVALIDATE still pending after 2000 cycles without the fill, wr_ready low throughout");

    released = cycle;
    fill_hold = 0;
    wait_answer(tag, 200, status, waited);
    if (status != RING_OK) fail($sformatf("AH_INVALIDATE answered status %0d after the fill arrived", status));
    else if (fills_taken - fills_before != 2)
      fail($sformatf("AH_INVALIDATE answered after %0d fills, expected the miss and the request behind it", fills_taken - fills_before));
    else
      passed($sformatf("AH_INVALIDATE answered %0d cycles after the fills were released, behind both misses", cycle - released));
    model.invalidate(handles[1], 1'b0);
    wait_quiet();
    queue_wr(8'd12, handles[1]);
    queue_wr(8'd12, handles[2]);
    wait_quiet();
    passed("the invalidated handle misses again, the handle filled behind it still hits");
    check_counters("after the withheld fill");

    // a core reset ends the wait with ERROR
    fill_hold = 1;
    queue_wr(8'd12, handles[3]);
    wait_fill_request();
    ring_request(1'b1, 16'h0101, {40'h0, handles[3]}, tag);
    wait_cycles(300);
    if (ring_answered[tag]) fail("AH_INVALIDATE answered while its miss had no fill");
    fill_items.delete();
    fill_hold = 0;
    core_reset_assert();
    wait_answer(tag, 30, status, waited);
    if (status != RING_ERROR) fail($sformatf("AH_INVALIDATE cut by a core reset answered status %0d, expected ERROR", status));
    else passed($sformatf("AH_INVALIDATE cut by a core reset answered ERROR %0d ring cycles after rst_n fell", waited));
    wait_cycles(20);
    core_reset_release();
    wait_core_reset_end();
    released = cycle;
    wait_core_served();

    // an index read right after the reset waits for the index clear
    begin
      longint asked;
      asked = cycle;
      ring_expect(16'h2000 + 16'd12, 64'h0, '1, "producer index of QP 12 read during the index clear");
      passed($sformatf("index read issued %0d cycles after the reset ended answered 0 after %0d cycles", asked - released,
                       cycle - asked));
    end
    check_counters("after the core reset");
    enable_core();
    queue_wr(8'd12, handles[3]);
    queue_wr(8'd12, handles[1]);
    wait_quiet();
    passed("after the core reset both handles miss and are filled");
    check_counters("end of the send limits run");
  endtask

  // Run selection
  // One process per run keeps each compiled process small.
  initial begin : run_workload_process
    #1;
    if (test_name == "workload") begin
      start_run();
      run_workload();
      finish_run();
    end
  end

  initial begin : run_alternating_process
    #1;
    if (test_name == "alternating") begin
      start_run();
      run_alternating();
      finish_run();
    end
  end

  initial begin : run_multicast_process
    #1;
    if (test_name == "multicast") begin
      start_run();
      run_multicast();
      finish_run();
    end
  end

  initial begin : run_cache_process
    #1;
    if (test_name == "cache") begin
      start_run();
      run_cache();
      finish_run();
    end
  end

  initial begin : run_claims_process
    #1;
    if (test_name == "claims") begin
      start_run();
      run_claims();
      finish_run();
    end
  end

  initial begin : run_drops_process
    #1;
    if (test_name == "drops") begin
      start_run();
      run_drops();
      finish_run();
    end
  end

  initial begin : run_ring_process
    #1;
    if (test_name == "ring") begin
      start_run();
      run_ring();
      finish_run();
    end
  end

  initial begin : run_core_reset_process
    #1;
    if (test_name == "core_reset") begin
      start_run();
      run_core_reset();
      finish_run();
    end
  end

  initial begin : run_ring_reset_process
    #1;
    if (test_name == "ring_reset") begin
      start_run();
      run_ring_reset();
      finish_run();
    end
  end

  initial begin : run_mixed_process
    #1;
    if (test_name == "mixed") begin
      start_run();
      run_mixed();
      finish_run();
    end
  end

  initial begin : run_ring_flood_process
    #1;
    if (test_name == "ring_flood") begin
      start_run();
      run_ring_flood();
      finish_run();
    end
  end

  initial begin : run_send_limits_process
    #1;
    if (test_name == "send_limits") begin
      start_run();
      run_send_limits();
      finish_run();
    end
  end

  initial begin
    #1;
    note($sformatf("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period));
    case (test_name)
      "workload", "alternating", "multicast", "cache", "claims", "drops", "ring", "core_reset", "ring_reset", "mixed",
      "ring_flood", "send_limits": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
