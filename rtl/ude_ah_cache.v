// Address-handle cache

module ude_ah_cache #(
  parameter JOBS = 3
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         req_valid,
  output wire         req_ready,
  input  wire [7:0]   req_qp,
  input  wire [23:0]  req_ah,
  input  wire [23:0]  req_dest_qpn,
  input  wire [31:0]  req_qkey,
  input  wire [15:0]  req_length,
  input  wire [15:0]  req_wqe,
  input  wire         req_solicited,
  output reg          intake_hold,

  output wire         sctx_rd_valid,
  output wire [7:0]   sctx_rd_qp,
  input  wire         sctx_rd_ready,
  input  wire [127:0] sctx_rd_data,

  output reg          fill_req_valid,
  input  wire         fill_req_ready,
  output reg  [23:0]  fill_req_ah,
  input  wire         fill_valid,
  output wire         fill_ready,
  input  wire [23:0]  fill_ah,
  input  wire [255:0] fill_data,

  input  wire         ah_reg_valid,
  input  wire [63:0]  reg_wdata,
  output reg          ah_reg_done,

  output reg          job_valid,
  output reg  [191:0] job_entry,
  output reg  [15:0]  job_entry_sum,
  output reg  [1:0]   job_ctx_state,
  output reg  [23:0]  job_ctx_qpn,
  output reg  [15:0]  job_ctx_pkey,
  output reg  [31:0]  job_ctx_qkey,
  output reg  [7:0]   job_qp,
  output reg  [23:0]  job_dest_qpn,
  output reg  [31:0]  job_qkey,
  output reg  [15:0]  job_length,
  output reg  [15:0]  job_ip_length,
  output reg  [15:0]  job_wqe,
  output reg          job_solicited,
  input  wire         job_done,
  input  wire         job_dropped,

  output reg          ev_fill_discarded
);

  reg         lookup_wait;
  reg         miss_wait;
  reg  [23:0] job_ah;
  reg  [1:0]  credits;

  reg         fill_held;
  reg         fill_summed;
  reg  [15:0] fill_sum;
  reg  [23:0] fill_held_ah;
  reg  [191:0] fill_held_entry;

  reg         invalidate_pending;
  reg         invalidate_active;
  reg         invalidate_all;
  reg  [7:0]  invalidate_index;
  reg         invalidate_command;

  wire [31:0]  tag_rdata;
  wire [127:0] entry_lo_rdata;
  wire [127:0] entry_hi_rdata;

  // Issue a lookup
  // The header queue has room for JOBS requests, and a credit is held from
  // issue until the header leaves or the request is dropped, so the lookup
  // pipeline never stalls after the macro read.
  wire lookup_open;
  wire issue;
  assign lookup_open = ~reset & ~lookup_wait & ~miss_wait & ~fill_req_valid & ~invalidate_active & (credits != 2'd0);
  assign req_ready = lookup_open & sctx_rd_ready;
  assign issue = req_valid & req_ready;
  assign sctx_rd_valid = req_valid & lookup_open;
  assign sctx_rd_qp = req_qp;

  always @(posedge clk) begin
    if (reset) begin
      lookup_wait <= 1'b0;
    end else begin
      lookup_wait <= issue;
    end
  end

  // Count header credits
  always @(posedge clk) begin
    if (reset) begin
      credits <= JOBS;
    end else begin
      credits <= credits - {1'b0, issue} + {1'b0, job_done} + {1'b0, job_dropped};
    end
  end

  // Compare the tag
  // The intake keeps the issued request for one more cycle, because its
  // wr_ready is a flop, so the request fields are still valid here.
  wire hit;
  assign hit = tag_rdata[16] & (tag_rdata[15:0] == req_ah[23:8]);

  // Gate fill ready with reset
  // The ready flop still holds its old value in the first cycle of a reset.
  reg fill_ready_q;
  assign fill_ready = fill_ready_q & ~reset;

  // Take fills
  // Every fill is accepted, and only one that answers the outstanding miss
  // is kept. fill_ready drops for one cycle after each fill, so the held
  // fill stays for the two cycles of its header sum and its compare.
  always @(posedge clk) begin
    if (reset) begin
      fill_ready_q <= 1'b0;
      fill_held <= 1'b0;
      fill_summed <= 1'b0;
    end else begin
      fill_ready_q <= ~(fill_valid & fill_ready);
      fill_held <= fill_valid & fill_ready;
      fill_summed <= fill_held;
    end
  end

  always @(posedge clk) begin
    if (fill_valid & fill_ready) begin
      fill_held_ah <= fill_ah;
      fill_held_entry <= fill_data[191:0];
    end
  end

  wire fill_match;
  assign fill_match = fill_summed & miss_wait & (fill_held_ah == job_ah);

  // Sum the IPv4 header words that the entry fixes
  // The ones' complement sum of the version, TOS, flags, TTL, protocol and
  // both addresses is stored in reserved bits of the entry, which keeps the
  // adder tree off the hit path to the header.
  wire [18:0] entry_words;
  wire [16:0] entry_fold;
  wire [15:0] entry_sum;
  assign entry_words = {3'd0, 8'h45, fill_held_entry[167:160]}
                     + {3'd0, 16'h4000}
                     + {3'd0, fill_held_entry[175:168], 8'h11}
                     + {3'd0, fill_held_entry[159:144]}
                     + {3'd0, fill_held_entry[143:128]}
                     + {3'd0, fill_held_entry[127:112]}
                     + {3'd0, fill_held_entry[111:96]};
  assign entry_fold = {1'b0, entry_words[15:0]} + {14'd0, entry_words[18:16]};
  assign entry_sum = entry_fold[15:0] + {15'd0, entry_fold[16]};

  always @(posedge clk) begin
    if (fill_held) begin
      fill_sum <= entry_sum;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      ev_fill_discarded <= 1'b0;
    end else begin
      ev_fill_discarded <= fill_summed & ~fill_match;
    end
  end

  // Track the miss
  always @(posedge clk) begin
    if (reset) begin
      miss_wait <= 1'b0;
      fill_req_valid <= 1'b0;
    end else begin
      if (lookup_wait & ~hit) begin
        miss_wait <= 1'b1;
      end else if (fill_match) begin
        miss_wait <= 1'b0;
      end
      if (lookup_wait & ~hit) begin
        fill_req_valid <= 1'b1;
      end else if (fill_req_ready) begin
        fill_req_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (lookup_wait & ~hit) begin
      fill_req_ah <= req_ah;
    end
  end

  // Work out the IPv4 total length while the macros read
  // The payload is padded to whole words and 52 bytes of IPv4, UDP, BTH,
  // DETH and ICRC are added.
  wire [15:0] ip_length;
  assign ip_length = {req_length[15:2] + 14'd13 + {13'd0, |req_length[1:0]}, 2'b00};

  // Hand the job to the header builder
  always @(posedge clk) begin
    if (reset) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= (lookup_wait & hit) | fill_match;
    end
  end

  always @(posedge clk) begin
    if (lookup_wait) begin
      job_entry <= {entry_hi_rdata[63:0], entry_lo_rdata};
      job_entry_sum <= entry_hi_rdata[79:64];
      job_ctx_state <= sctx_rd_data[1:0];
      job_ctx_qpn <= sctx_rd_data[31:8];
      job_ctx_pkey <= sctx_rd_data[47:32];
      job_ctx_qkey <= sctx_rd_data[79:48];
      job_qp <= req_qp;
      job_ah <= req_ah;
      job_dest_qpn <= req_dest_qpn;
      job_qkey <= req_qkey;
      job_length <= req_length;
      job_ip_length <= ip_length;
      job_wqe <= req_wqe;
      job_solicited <= req_solicited;
    end else if (fill_match) begin
      job_entry <= fill_held_entry;
      job_entry_sum <= fill_sum;
    end
  end

  // Invalidate one handle or all of them
  // A ring command waits until the lookup pipeline and the miss have
  // drained, and then clears one tag per cycle. Reset starts a clear of all
  // 256 tags, because the tag macro powers up with random valid bits.
  wire lookup_idle;
  wire invalidate_last;
  assign lookup_idle = ~req_valid & ~lookup_wait & ~miss_wait & ~job_valid;
  assign invalidate_last = ~invalidate_all | (invalidate_index == 8'hff);

  always @(posedge clk) begin
    if (reset) begin
      invalidate_pending <= 1'b1;
      invalidate_active <= 1'b1;
      invalidate_all <= 1'b1;
      invalidate_index <= 8'd0;
      invalidate_command <= 1'b0;
      intake_hold <= 1'b1;
      ah_reg_done <= 1'b0;
    end else begin
      ah_reg_done <= invalidate_active & invalidate_last & invalidate_command;
      if (invalidate_active) begin
        invalidate_index <= invalidate_index + 8'd1;
      end
      if (invalidate_active & invalidate_last) begin
        invalidate_pending <= 1'b0;
        invalidate_active <= 1'b0;
        invalidate_command <= 1'b0;
        intake_hold <= 1'b0;
      end else if (invalidate_pending & lookup_idle) begin
        invalidate_active <= 1'b1;
      end

      // Take a ring command; one that meets the clear after reset is
      // answered when that clear ends
      if (ah_reg_valid) begin
        invalidate_pending <= 1'b1;
        invalidate_command <= 1'b1;
        intake_hold <= 1'b1;
      end
      if (ah_reg_valid & ~invalidate_active) begin
        invalidate_all <= reg_wdata[32];
        invalidate_index <= reg_wdata[32] ? 8'd0 : reg_wdata[7:0];
      end
    end
  end

  // Macro ports
  // Lookups, fill writes and invalidate writes never meet: a miss blocks
  // lookups, and invalidation starts only when no miss is outstanding.
  wire        tag_ce;
  wire        tag_we;
  wire [7:0]  tag_addr;
  wire [31:0] tag_wdata;
  wire        entry_ce;
  wire [7:0]  entry_addr;
  assign tag_ce = issue | fill_match | invalidate_active;
  assign tag_we = fill_match | invalidate_active;
  assign tag_addr = invalidate_active ? invalidate_index : (fill_match ? job_ah[7:0] : req_ah[7:0]);
  assign tag_wdata = {15'd0, fill_match, fill_match ? job_ah[23:8] : 16'd0};
  assign entry_ce = issue | fill_match;
  assign entry_addr = fill_match ? job_ah[7:0] : req_ah[7:0];

  ude_ram_256x32 u_ah_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_ce),
    .we      (tag_we),
    .addr    (tag_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata)
  );

  ude_ram_256x128 u_ah_entry_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (entry_ce),
    .we      (fill_match),
    .addr    (entry_addr),
    .wdata   (fill_held_entry[127:0]),
    .rdata   (entry_lo_rdata)
  );

  ude_ram_256x128 u_ah_entry_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (entry_ce),
    .we      (fill_match),
    .addr    (entry_addr),
    .wdata   ({48'd0, fill_sum, fill_held_entry[191:128]}),
    .rdata   (entry_hi_rdata)
  );

endmodule
