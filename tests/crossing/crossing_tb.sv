// Ring crossing reset testbench

`timescale 1ns/1ps

module crossing_tb;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int INDEX_RESPONSE_EDGE = 7;
  localparam int RING_TIMEOUT = 300;
  localparam longint WATCHDOG_CYCLES = 20000;

  localparam bit [1:0] KIND_READ = 2'd0;
  localparam bit [1:0] KIND_WRITE = 2'd1;
  localparam bit [1:0] KIND_RESPONSE = 2'd2;
  localparam bit [1:0] STATUS_OK = 2'd0;
  localparam bit [1:0] STATUS_ERROR = 2'd1;

  localparam bit [15:0] STATUS_REGISTER = 16'h0001;
  localparam bit [15:0] CONTROL_REGISTER = 16'h0100;
  localparam bit [15:0] PRODUCER_9 = 16'h2009;
  localparam bit [15:0] CONSUMER_9 = 16'h2109;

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

  // Run state
  string test_name;
  int errors;
  int checks;
  longint cycle;
  longint ring_edges;
  longint core_release_cycle;

  // Ring requests by tag
  bit waiting[256];
  bit answered[256];
  bit [1:0] answer_status[256];
  bit [63:0] answer_data[256];
  bit [95:0] request_flit[256];
  longint take_edge[256];
  longint answer_edge[256];
  bit [7:0] next_tag;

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

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.31;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Idle inputs, with both resets asserted from time zero
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wr_valid = 1'b0;
    wr_data = '0;
    fill_req_ready = 1'b1;
    fill_valid = 1'b0;
    fill_ah = '0;
    fill_data = '0;
    db_valid = 1'b0;
    db_qp = '0;
    db_prod_index = '0;
    dma_ready = 1'b1;
    cq_credit = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    tx_tready = 1'b1;
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tlast = 1'b0;
    rx_tuser = '0;

    errors = 0;
    checks = 0;
    cycle = 0;
    ring_edges = 0;
    next_tag = 0;
    for (int t = 0; t < 256; t++) begin
      waiting[t] = 0;
      answered[t] = 0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, WATCHDOG_CYCLES));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Ring monitor
  // Requests go in at the falling edge and the counts change at the rising
  // edge, so an edge number read at a falling edge names the edge before it.
  always @(posedge ring_clk) ring_edges++;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_out_data[95:94] != KIND_RESPONSE) fail($sformatf("node put a flit 0x%h on ring_out", ring_out_data));
      else record(ring_out_data);
    end
  end

  function automatic void record(bit [95:0] flit);
    bit [7:0] tag;
    bit [95:0] request;
    tag = flit[87:80];
    request = request_flit[tag];
    if (!waiting[tag]) begin
      fail($sformatf("response 0x%h with tag %0d that no request waits for", flit, tag));
      return;
    end
    waiting[tag] = 0;
    answered[tag] = 1;
    answer_status[tag] = flit[89:88];
    answer_data[tag] = flit[63:0];
    answer_edge[tag] = ring_edges;
    if (flit[93:90] != 0 || flit[79:64] != request[79:64])
      fail($sformatf("response 0x%h has hops %0d and address 0x%04h, request address 0x%04h", flit, flit[93:90],
                     flit[79:64], request[79:64]));
    if (!(request[95:94] == KIND_READ && flit[89:88] == STATUS_OK) && flit[63:0] != request[63:0])
      fail($sformatf("response with status %0d to tag %0d carries 0x%h, not the request's 0x%h", flit[89:88], tag,
                     flit[63:0], request[63:0]));
  endfunction

  // Ring master
  // One request at a time, on ring_in for one cycle from a falling edge, so
  // the rising edge after it is the edge that takes it.
  task automatic ring_send(bit write, bit [15:0] address, bit [63:0] data, output bit [7:0] tag);
    @(negedge ring_clk);
    tag = next_tag;
    next_tag++;
    request_flit[tag] = {write ? KIND_WRITE : KIND_READ, 4'd0, STATUS_OK, tag, address, data};
    waiting[tag] = 1;
    answered[tag] = 0;
    take_edge[tag] = ring_edges + 1;
    ring_in_valid = 1'b1;
    ring_in_data = request_flit[tag];
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_wait(bit [7:0] tag, output bit [1:0] status, output bit [63:0] data, output int edges);
    for (int waited = 0; !answered[tag] && waited < RING_TIMEOUT; waited++) @(posedge ring_clk);
    if (!answered[tag]) begin
      waiting[tag] = 0;
      fail($sformatf("no response to tag %0d, address 0x%04h, within %0d ring cycles", tag, request_flit[tag][79:64],
                     RING_TIMEOUT));
      status = 2'd3;
      data = '0;
      edges = -1;
      return;
    end
    status = answer_status[tag];
    data = answer_data[tag];
    edges = int'(answer_edge[tag] - take_edge[tag]);
  endtask

  task automatic ring_access(bit write, bit [15:0] address, bit [63:0] wdata, output bit [1:0] status,
                             output bit [63:0] rdata, output int edges);
    bit [7:0] tag;
    ring_send(write, address, wdata, tag);
    ring_wait(tag, status, rdata, edges);
  endtask

  // Index accesses with their answer and latency
  // No claim competes in these runs, so an index access outside the clear
  // after a core reset must answer at ring edge 7.
  task automatic index_read(bit [15:0] address, bit [15:0] expected, string what, bit timed = 1);
    bit [1:0] status;
    bit [63:0] data;
    int edges;
    ring_access(1'b0, address, 64'h0, status, data, edges);
    if (status != STATUS_OK) fail($sformatf("%s: read of 0x%04h answered status %0d", what, address, status));
    else if (data !== {48'h0, expected})
      fail($sformatf("%s: 0x%04h reads 0x%h, expected 0x%h", what, address, data, {48'h0, expected}));
    else if (timed && edges != INDEX_RESPONSE_EDGE)
      fail($sformatf("%s: read of 0x%04h answered at ring edge %0d, expected %0d", what, address, edges,
                     INDEX_RESPONSE_EDGE));
    else passed($sformatf("%s: 0x%04h reads 0x%04h, answered at ring edge %0d", what, address, expected, edges));
  endtask

  task automatic index_write(bit [15:0] address, bit [15:0] value, string what);
    bit [1:0] status;
    bit [63:0] data;
    int edges;
    ring_access(1'b1, address, {48'h0, value}, status, data, edges);
    if (status != STATUS_OK) fail($sformatf("%s: write of 0x%04h answered status %0d", what, address, status));
    else if (edges != INDEX_RESPONSE_EDGE)
      fail($sformatf("%s: write of 0x%04h answered at ring edge %0d, expected %0d", what, address, edges,
                     INDEX_RESPONSE_EDGE));
    else passed($sformatf("%s: 0x%04h written with 0x%04h, answered at ring edge %0d", what, address, value, edges));
  endtask

  // Poll STATUS until the node serves the core again
  task automatic wait_core_served();
    bit [1:0] status;
    bit [63:0] data;
    int edges;
    for (int i = 0; i < 20; i++) begin
      ring_access(1'b0, STATUS_REGISTER, 64'h0, status, data, edges);
      if (status == STATUS_OK && data[0] == 1'b0) return;
    end
    fail("STATUS[0] still reads 1 after 20 reads");
  endtask

  // Resets
  // Reset pins change at the falling edge of their own clock.
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    note("rst_n asserted");
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    note("rst_n released");
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    note("ring_rst_n asserted");
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    note("ring_rst_n released");
  endtask

  // Hold the core reset alone with no ring traffic, keep the ring quiet for
  // a while after release, then wait for the node and, where asked, for the
  // index clear of 64 words.
  // The node keeps the fields of the last request it took, a STATUS read
  // included, so a quiet ring leaves the last core access in place for a
  // core that would take it again.
  task automatic core_reset_alone(int cycles, int quiet, bit wait_clear);
    core_reset_assert();
    repeat (cycles) @(posedge clk);
    core_reset_release();
    repeat (2 + quiet) @(posedge clk);
    wait_core_served();
    if (wait_clear) repeat (100) @(posedge clk);
  endtask

  // Hold the ring reset alone with no ring traffic. The logic leaves reset
  // at the second edge that samples the pin high.
  task automatic ring_reset_alone(int cycles, int settle);
    ring_reset_assert();
    repeat (cycles) @(posedge ring_clk);
    ring_reset_release();
    repeat (2 + settle) @(posedge ring_clk);
  endtask

  // Doorbell on the core side, which changes a producer index without a ring
  // access. It counts as completed 12 cycles after its transfer.
  task automatic doorbell(bit [7:0] qp, bit [15:0] producer);
    @(negedge clk);
    db_valid = 1'b1;
    db_qp = qp;
    db_prod_index = producer;
    while (db_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    db_valid = 1'b0;
    repeat (16) @(posedge clk);
    note($sformatf("doorbell: QP %0d producer index 0x%04h", qp, producer));
  endtask

  // Start-up and end shared by every run
  task automatic start_run();
    bit [1:0] status;
    bit [63:0] data;
    int edges;
    repeat (40) @(posedge clk);
    fork
      core_reset_release();
      ring_reset_release();
    join
    repeat (4) @(posedge ring_clk);
    wait_core_served();
    ring_access(1'b0, STATUS_REGISTER, 64'h0, status, data, edges);
    if (status != STATUS_OK || data != 64'h0) fail($sformatf("STATUS after reset: status %0d data 0x%h", status, data));
    else passed("start-up: STATUS reads 0 after both resets");
    repeat (100) @(posedge clk);
  endtask

  task automatic finish_run();
    repeat (20) @(posedge ring_clk);
    for (int t = 0; t < 256; t++) if (waiting[t]) fail($sformatf("tag %0d still waits for its response", t));
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d checks, %0d errors", test_name, checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Core reset alone after 1 and then 5 answered core accesses, the last of
  // each a write. The reset sets both indices of QP 9 to 0, and the node must
  // not hand the held write to the core again after it.
  task automatic run_core_reset_write();
    note("core reset alone after one answered index write");
    index_write(PRODUCER_9, 16'h5a17, "before the first core reset");
    core_reset_alone(24, 40, 1);
    index_read(PRODUCER_9, 16'h0000, "after the first core reset");
    index_read(CONSUMER_9, 16'h0000, "after the first core reset");
    index_write(PRODUCER_9, 16'h1c3e, "after the first core reset");
    index_read(PRODUCER_9, 16'h1c3e, "after the first core reset");
    index_write(CONSUMER_9, 16'h0b71, "after the first core reset");

    note("core reset alone after five answered core accesses");
    core_reset_alone(24, 40, 1);
    index_read(CONSUMER_9, 16'h0000, "after the second core reset");
    index_read(PRODUCER_9, 16'h0000, "after the second core reset");
    index_write(PRODUCER_9, 16'h6d02, "after the second core reset");
    index_read(PRODUCER_9, 16'h6d02, "after the second core reset");
  endtask

  // Ring reset alone after 1 and then 3 answered core accesses, the last of
  // each a read of the producer index of QP 9, which a doorbell then changes.
  // The ring reset keeps the indices, so the first read after it must return
  // the doorbell's value at the usual latency, and the next the other index.
  task automatic run_ring_reset_read();
    note("ring reset alone after one answered index read");
    index_read(PRODUCER_9, 16'h0000, "before the first ring reset");
    doorbell(8'd9, 16'h0321);
    ring_reset_alone(8, 0);
    index_read(PRODUCER_9, 16'h0321, "first access after the first ring reset");
    index_read(CONSUMER_9, 16'h0000, "after the first ring reset");
    index_read(PRODUCER_9, 16'h0321, "after the first ring reset");
    doorbell(8'd9, 16'h0654);

    note("ring reset alone after three answered core accesses");
    ring_reset_alone(8, 20);
    index_read(PRODUCER_9, 16'h0654, "first access after the second ring reset");
    index_read(CONSUMER_9, 16'h0000, "after the second ring reset");
    index_write(CONSUMER_9, 16'h0e29, "after the second ring reset");
    index_read(CONSUMER_9, 16'h0e29, "after the second ring reset");
  endtask

  // Core reset while the third index write is with the core. The node answers
  // it ERROR, and the first core access after release, which waits for the
  // index clear, must read 0.
  task automatic run_core_reset_pending();
    bit [7:0] tag;
    bit [1:0] status;
    bit [63:0] data;
    int edges;

    note("core reset with an index write in flight");
    index_write(PRODUCER_9, 16'h2b44, "before the core reset");
    index_read(PRODUCER_9, 16'h2b44, "before the core reset");
    ring_send(1'b1, PRODUCER_9, 64'h7e05, tag);
    repeat (2) @(negedge clk);
    core_reset_assert();
    ring_wait(tag, status, data, edges);
    if (status != STATUS_ERROR) fail($sformatf("write cut by the core reset answered status %0d, expected ERROR", status));
    else passed($sformatf("write cut by the core reset answered ERROR at ring edge %0d", edges));
    repeat (24) @(posedge clk);
    core_reset_release();
    repeat (40) @(posedge clk);
    wait_core_served();
    index_read(PRODUCER_9, 16'h0000, "first core access after the core reset", 0);
    index_write(PRODUCER_9, 16'h35c8, "after the core reset");
    index_read(PRODUCER_9, 16'h35c8, "after the core reset");
  endtask

  // Ring reset while the core holds an index read that waits for the index
  // clear after a core reset, so the dispatcher is busy through the whole
  // ring reset. The core finishes the read after the ring reset and its
  // response is lost. A doorbell then sets the producer index, and the first
  // access after the ring reset must read it at the usual latency.
  task automatic run_ring_reset_pending();
    bit [7:0] tag;

    note("ring reset with an index read waiting for the index clear");
    index_write(CONSUMER_9, 16'h4c90, "before the core reset");
    core_reset_alone(24, 0, 0);
    ring_send(1'b0, CONSUMER_9, 64'h0, tag);
    @(posedge ring_clk);
    ring_reset_assert();
    repeat (3) @(posedge ring_clk);
    ring_reset_release();
    if (cycle - core_release_cycle > 56) fail("bench: the ring reset ends too late to fall within the index clear");
    repeat (30) @(posedge ring_clk);
    if (answered[tag]) fail("read cut by the ring reset was answered");
    else passed("read cut by the ring reset has no response");
    waiting[tag] = 0;
    doorbell(8'd9, 16'h3a0f);
    index_read(PRODUCER_9, 16'h3a0f, "first access after the ring reset");
    index_read(CONSUMER_9, 16'h0000, "after the ring reset");
    index_write(PRODUCER_9, 16'h51b3, "after the ring reset");
    index_read(PRODUCER_9, 16'h51b3, "after the ring reset");
  endtask

  // Two core resets of one cycle each after an answered CONTROL write, an odd
  // number of core accesses after the last reset of the crossing, the
  // second 0 to 30 cycles after the first is released, so that it falls
  // before, in and after the time the ring side takes to see the first one
  // end. Neither may run the held write again, so CONTROL must read 0, and
  // the node must serve the core after both.
  task automatic run_core_reset_twice();
    bit [1:0] status;
    bit [63:0] data;
    int edges;
    for (int gap = 0; gap <= 30; gap++) begin
      note($sformatf("two one-cycle core resets %0d cycles apart after an answered CONTROL write", gap));
      ring_access(1'b1, CONTROL_REGISTER, 64'h1, status, data, edges);
      if (status != STATUS_OK) fail($sformatf("CONTROL write before the resets answered status %0d", status));
      core_reset_assert();
      core_reset_release();
      repeat (gap) @(posedge clk);
      core_reset_assert();
      core_reset_release();
      repeat (2) @(posedge clk);
      wait_core_served();
      repeat (100) @(posedge clk);
      ring_access(1'b0, CONTROL_REGISTER, 64'h0, status, data, edges);
      if (status != STATUS_OK || data !== 64'h0)
        fail($sformatf("CONTROL reads 0x%h (status %0d) after two core resets %0d cycles apart", data, status, gap));
      else passed($sformatf("CONTROL reads 0 after two core resets %0d cycles apart", gap));
      index_read(PRODUCER_9, 16'h0000, $sformatf("after two core resets %0d cycles apart", gap), 0);
    end
    index_write(PRODUCER_9, 16'h2d6f, "after the paired core resets");
    index_read(PRODUCER_9, 16'h2d6f, "after the paired core resets");
  endtask

  initial begin
    #1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    note($sformatf("run %s", test_name));
    case (test_name)
      "core_reset_write": begin
        start_run();
        run_core_reset_write();
        finish_run();
      end
      "ring_reset_read": begin
        start_run();
        run_ring_reset_read();
        finish_run();
      end
      "core_reset_pending": begin
        start_run();
        run_core_reset_pending();
        finish_run();
      end
      "ring_reset_pending": begin
        start_run();
        run_ring_reset_pending();
        finish_run();
      end
      "core_reset_twice": begin
        start_run();
        run_core_reset_twice();
        finish_run();
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
