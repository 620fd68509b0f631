// Transmit header builder

module ude_hdr_build #(
  parameter JOBS = 3
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         job_valid,
  input  wire [191:0] job_entry,
  input  wire [15:0]  job_entry_sum,
  input  wire [1:0]   job_ctx_state,
  input  wire [23:0]  job_ctx_qpn,
  input  wire [15:0]  job_ctx_pkey,
  input  wire [31:0]  job_ctx_qkey,
  input  wire [7:0]   job_qp,
  input  wire [23:0]  job_dest_qpn,
  input  wire [31:0]  job_qkey,
  input  wire [15:0]  job_length,
  input  wire [15:0]  job_ip_length,
  input  wire [15:0]  job_wqe,
  input  wire         job_solicited,
  output reg          job_done,
  output reg          job_dropped,

  output reg          tx_tvalid,
  input  wire         tx_tready,
  output reg  [255:0] tx_tdata,
  output wire [31:0]  tx_tkeep,
  output wire         tx_tlast,
  output wire [40:0]  tx_tuser,

  output reg          ev_tx_header
);

  localparam SLOT_BITS = 379;

  // Padding and UDP length
  wire [1:0]  pad;
  wire [15:0] udp_length;
  assign pad = 2'd0 - job_length[1:0];
  assign udp_length = {job_ip_length[15:2] - 14'd5, 2'b00};

  // Add the total length to the entry's header sum
  // The end-around carry picks between the plain and the incremented sum.
  wire [16:0] length_sum;
  wire [15:0] length_sum_plus;
  wire [15:0] checksum;
  assign length_sum = {1'b0, job_entry_sum} + {1'b0, job_ip_length};
  assign length_sum_plus = job_entry_sum + job_ip_length + 16'd1;
  assign checksum = ~(length_sum[16] ? length_sum_plus : length_sum[15:0]);

  // Pick the Q_Key
  wire [31:0] qkey;
  assign qkey = job_qkey[31] ? job_ctx_qkey : job_qkey;

  // Drop requests on a QP that is not in RTS
  wire push;
  wire drop;
  assign push = job_valid & (job_ctx_state == 2'd3);
  assign drop = job_valid & (job_ctx_state != 2'd3);

  wire [SLOT_BITS-1:0] slot_in;
  assign slot_in = {job_solicited, pad, job_length, job_qp, job_ctx_qpn, qkey, job_wqe,
                    job_dest_qpn, job_ctx_pkey, checksum, udp_length, job_ip_length, job_entry};

  // Header queue
  reg  [1:0] write_slot;
  reg  [1:0] read_slot;
  reg  [1:0] count;
  wire [SLOT_BITS*(JOBS+1)-1:0] head_chain;
  assign head_chain[SLOT_BITS-1:0] = {SLOT_BITS{1'b0}};

  genvar s;
  generate
    for (s = 0; s < JOBS; s = s + 1) begin : g_slot
      wire slot_clk;
      reg  [SLOT_BITS-1:0] data;

      ude_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (push & (write_slot == s)),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always @(posedge slot_clk) begin
        data <= slot_in;
      end

      // Select the head by an AND-OR chain, as JOBS need not be a power of two
      assign head_chain[SLOT_BITS*(s+2)-1:SLOT_BITS*(s+1)] = head_chain[SLOT_BITS*(s+1)-1:SLOT_BITS*s] | (data & {SLOT_BITS{read_slot == s}});
    end
  endgenerate

  wire advance;
  wire pop;
  assign advance = ~tx_tvalid | tx_tready;
  assign pop = advance & tx_tvalid & ~tx_tlast;

  always @(posedge clk) begin
    if (reset) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_slot <= (write_slot == JOBS - 1) ? 2'd0 : write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= (read_slot == JOBS - 1) ? 2'd0 : read_slot + 2'd1;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  // Unpack the head
  wire [SLOT_BITS-1:0] head;
  wire [47:0] dest_mac;
  wire [47:0] src_mac;
  wire [31:0] dest_ip;
  wire [31:0] src_ip;
  wire [7:0]  tclass;
  wire [7:0]  ttl;
  wire [15:0] udp_sport;
  wire [15:0] head_ip_total;
  wire [15:0] head_udp_length;
  wire [15:0] head_checksum;
  wire [15:0] head_pkey;
  wire [23:0] head_dest_qpn;
  wire [15:0] head_wqe;
  wire [31:0] head_qkey;
  wire [23:0] head_src_qpn;
  wire [7:0]  head_qp;
  wire [15:0] head_length;
  wire [1:0]  head_pad;
  wire        head_solicited;
  assign head = head_chain[SLOT_BITS*(JOBS+1)-1:SLOT_BITS*JOBS];
  assign dest_mac = head[47:0];
  assign src_mac = head[95:48];
  assign dest_ip = head[127:96];
  assign src_ip = head[159:128];
  assign tclass = head[167:160];
  assign ttl = head[175:168];
  assign udp_sport = head[191:176];
  assign head_ip_total = head[207:192];
  assign head_udp_length = head[223:208];
  assign head_checksum = head[239:224];
  assign head_pkey = head[255:240];
  assign head_dest_qpn = head[279:256];
  assign head_wqe = head[295:280];
  assign head_qkey = head[327:296];
  assign head_src_qpn = head[351:328];
  assign head_qp = head[359:352];
  assign head_length = head[375:360];
  assign head_pad = head[377:376];
  assign head_solicited = head[378];

  // Lay out the header, first byte on the wire first
  wire [495:0] header;
  assign header = {dest_mac, src_mac, 16'h0800,
                   8'h45, tclass, head_ip_total, 16'h0000, 16'h4000, ttl, 8'h11, head_checksum, src_ip, dest_ip,
                   udp_sport, 16'd4791, head_udp_length, 16'h0000,
                   8'h64, head_solicited, 1'b0, head_pad, 4'h0, head_pkey, 8'h00, head_dest_qpn, 8'h00, 8'h00, head_wqe,
                   head_qkey, 8'h00, head_src_qpn};

  wire [255:0] beat0;
  wire [255:0] beat1;
  genvar b;
  generate
    for (b = 0; b < 32; b = b + 1) begin : g_byte
      assign beat0[8*b+7:8*b] = header[495-8*b:488-8*b];
      if (b < 30) begin : g_tail
        assign beat1[8*b+7:8*b] = header[239-8*b:232-8*b];
      end else begin : g_pad
        assign beat1[8*b+7:8*b] = 8'h00;
      end
    end
  endgenerate

  // Output stage
  reg        beat1_out;
  reg [39:0] user_out;

  always @(posedge clk) begin
    if (reset) begin
      tx_tvalid <= 1'b0;
      beat1_out <= 1'b0;
    end else if (advance) begin
      tx_tvalid <= pop | (count != 2'd0);
      beat1_out <= pop;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      if (pop) begin
        tx_tdata <= beat1;
      end else begin
        tx_tdata <= beat0;
        user_out <= {head_length, head_wqe, head_qp};
      end
    end
  end

  assign tx_tkeep = {~beat1_out, ~beat1_out, 30'h3fffffff};
  assign tx_tlast = beat1_out;
  assign tx_tuser = {user_out, ~beat1_out};

  // Return credits and count headers
  always @(posedge clk) begin
    if (reset) begin
      job_done <= 1'b0;
      job_dropped <= 1'b0;
      ev_tx_header <= 1'b0;
    end else begin
      job_done <= pop;
      job_dropped <= drop;
      ev_tx_header <= tx_tvalid & tx_tready & tx_tlast;
    end
  end

endmodule
