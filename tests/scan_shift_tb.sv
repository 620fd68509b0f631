`timescale 1ns/1ps

// Scan shift testbench

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 96;
  localparam int ORDER_SAMPLES = 16;
  localparam real PERIOD_NS = 10.0;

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

  rotorua_ude dut (.*);

  // QN of every chain flop, in chain order, written by the scan script
  scan_order_probe probe ();

  // Chain lengths from the chain list
  int length [CHAINS];
  int longest;
  string length_file;

  // Shift state per chain
  bit [63:0] lfsr [CHAINS];
  bit applied [CHAINS][$];
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int order_errors [CHAINS];
  int failed_chains;

  // Both clocks in phase at the shift period
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  function automatic bit next_bit(int chain);
    lfsr[chain] ^= lfsr[chain] << 13;
    lfsr[chain] ^= lfsr[chain] >> 7;
    lfsr[chain] ^= lfsr[chain] << 17;
    return lfsr[chain][0];
  endfunction

  // Check that each flop holds the bit its chain position calls for
  // Flop p holds the bit applied p + 1 cycles ago, inverted p + 1 times.
  // One sample matches by chance half the time, so the check runs on the
  // last ORDER_SAMPLES cycles.
  task automatic check_order(int cycle);
    foreach (length[chain]) begin
      for (int position = 0; position < length[chain]; position++) begin
        logic expected;
        expected = applied[chain][cycle - 1 - position] ^ ((position + 1) % 2);
        if (probe.qn[chain][position] !== expected) begin
          if (order_errors[chain] < 3) begin
            $display("scan shift: chain %0d position %0d holds %b, expected %b", chain, position,
                     probe.qn[chain][position], expected);
          end
          order_errors[chain]++;
        end
      end
    end
  endtask

  initial begin
    int cycles;
    int lengths_read [CHAINS];

    // Hold every functional input idle in shift mode
    // scan_in starts unknown, so that the first known bit at scan_out
    // measures the chain length.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b1;
    scan_in = 'x;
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

    // Read the expected lengths
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("scan shift: no +lengths=FILE given");
      $display("SCAN SHIFT FAIL");
      $error("no chain lengths");
      $finish;
    end
    foreach (lengths_read[chain]) lengths_read[chain] = -1;
    $readmemh(length_file, lengths_read);
    longest = 0;
    foreach (length[chain]) begin
      length[chain] = lengths_read[chain];
      if (length[chain] <= 0) begin
        $display("scan shift: no length for chain %0d in %s", chain, length_file);
        $display("SCAN SHIFT FAIL");
        $error("missing chain length");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 64'h9E37_79B9_7F4A_7C15 * (chain + 1);
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      order_errors[chain] = 0;
    end
    cycles = longest + PATTERN_BITS;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns", CHAINS, longest, cycles,
             PERIOD_NS);

    // Shift, driving scan_in and sampling scan_out between rising edges
    @(negedge clk);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > cycles - ORDER_SAMPLES) check_order(cycle);
      foreach (length[chain]) begin
        logic out_bit;
        out_bit = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(out_bit)) first_known[chain] = cycle;
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          compared[chain]++;
          if (out_bit !== applied[chain][cycle - length[chain]]) begin
            if (mismatches[chain] < 3) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)", chain,
                       cycle, out_bit, applied[chain][cycle - length[chain]], cycle - length[chain]);
            end
            mismatches[chain]++;
          end
        end
        applied[chain].push_back(next_bit(chain));
        scan_in[chain] = applied[chain][cycle];
      end
      if (cycle > 0 && cycle % 200 == 0) $display("scan shift: %0d of %0d cycles", cycle, cycles);
      @(negedge clk);
    end

    // Report each chain
    failed_chains = 0;
    foreach (length[chain]) begin
      bit good;
      good = mismatches[chain] == 0 && compared[chain] == PATTERN_BITS && first_known[chain] == length[chain] &&
             order_errors[chain] == 0;
      $display("CHAIN %0d length %0d first_known %0d compared %0d mismatches %0d order_errors %0d %s", chain,
               length[chain], first_known[chain], compared[chain], mismatches[chain], order_errors[chain],
               good ? "PASS" : "FAIL");
      if (!good) failed_chains++;
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("%0d chains failed", failed_chains);
    end
    $finish;
  end

endmodule
