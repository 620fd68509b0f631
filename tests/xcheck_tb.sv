`timescale 1ns/1ps

// Four-state reset testbench

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 200;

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

  // Control outputs by clock
  localparam int CORE_CONTROLS = 11;
  wire [0:CORE_CONTROLS-1] core_controls = {wr_ready, fill_req_valid, fill_ready, db_ready, dma_valid, dma_last,
                                            cq_valid, cq_active, tx_tvalid, tx_tlast, rx_tready};
  string core_names [CORE_CONTROLS] = '{"wr_ready", "fill_req_valid", "fill_ready", "db_ready", "dma_valid",
                                        "dma_last", "cq_valid", "cq_active", "tx_tvalid", "tx_tlast", "rx_tready"};

  int unknown_count [CORE_CONTROLS + 1];
  int first_unknown [CORE_CONTROLS + 1];
  bit checking;
  int core_cycle;
  int ring_cycle;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.31;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Sample the outputs half a period after each rising edge
  always @(negedge clk) begin
    if (checking) begin
      core_cycle++;
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        if ($isunknown(core_controls[index])) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = core_cycle;
            $display("xcheck: %s is %b at clk cycle %0d after reset", core_names[index], core_controls[index],
                     core_cycle);
          end
          unknown_count[index]++;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_cycle++;
      if ($isunknown(ring_out_valid)) begin
        if (unknown_count[CORE_CONTROLS] == 0) begin
          first_unknown[CORE_CONTROLS] = ring_cycle;
          $display("xcheck: ring_out_valid is %b at ring_clk cycle %0d after reset", ring_out_valid, ring_cycle);
        end
        unknown_count[CORE_CONTROLS]++;
      end
    end
  end

  initial begin
    int failures;

    // Hold every input idle with both resets asserted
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
    checking = 1'b0;
    core_cycle = 0;
    ring_cycle = 0;
    foreach (unknown_count[index]) unknown_count[index] = 0;
    $display("xcheck: both resets asserted for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);

    // Release both resets and run idle
    rst_n = 1'b1;
    @(posedge ring_clk);
    ring_rst_n = 1'b1;
    $display("xcheck: resets released at %0.3f ns, checking for %0d clk cycles", $realtime, RUN_CYCLES);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;

    // Report each control output
    failures = 0;
    for (int index = 0; index <= CORE_CONTROLS; index++) begin
      string name;
      name = index < CORE_CONTROLS ? core_names[index] : "ring_out_valid";
      if (unknown_count[index] == 0) begin
        $display("OUTPUT %s known PASS", name);
      end else begin
        $display("OUTPUT %s unknown in %0d cycles from cycle %0d FAIL", name, unknown_count[index],
                 first_unknown[index]);
        failures++;
      end
    end
    $display("xcheck: %0d clk and %0d ring_clk cycles checked", core_cycle, ring_cycle);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("%0d control outputs unknown after reset", failures);
    end
    $finish;
  end

endmodule
