// QP context store

module ude_qp_ctx (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         ctx_reg_valid,
  input  wire         reg_write,
  input  wire [15:0]  reg_addr,
  input  wire [63:0]  reg_wdata,
  output reg          ctx_reg_done,
  output reg  [63:0]  ctx_reg_rdata,

  input  wire         rctx_rd_valid,
  input  wire [7:0]   rctx_rd_qp,
  output wire         rctx_rd_ready,
  output wire [127:0] rctx_rd_data,

  input  wire         sctx_rd_valid,
  input  wire [7:0]   sctx_rd_qp,
  output wire         sctx_rd_ready,
  output wire [127:0] sctx_rd_data
);

  // Ring access
  reg         ring_pending;
  reg         ring_write;
  reg [7:0]   ring_qp;
  reg         ring_word;
  reg [63:0]  ring_wdata;
  reg [63:0]  staged_word0;
  reg         ring_read_wait;

  wire ring_read_access;
  wire ring_write_access;
  wire ring_stage_only;
  assign ring_read_access = ring_pending & ~ring_write;
  assign ring_write_access = ring_pending & ring_write & ring_word;
  assign ring_stage_only = ring_pending & ring_write & ~ring_word;

  // Capture the ring access
  always @(posedge clk) begin
    if (reset) begin
      ring_pending <= 1'b0;
    end else begin
      ring_pending <= ctx_reg_valid;
    end
  end

  always @(posedge clk) begin
    if (ctx_reg_valid) begin
      ring_write <= reg_write;
      ring_qp <= reg_addr[8:1];
      ring_word <= reg_addr[0];
      ring_wdata <= reg_wdata;
    end
  end

  // Stage word 0 until word 1 writes the whole context
  always @(posedge clk) begin
    if (ring_stage_only) begin
      staged_word0 <= ring_wdata;
    end
  end

  // Pipeline ports yield to the ring for one cycle
  assign rctx_rd_ready = ~reset & ~ring_read_access & ~ring_write_access;
  assign sctx_rd_ready = ~reset & ~ring_write_access;

  wire recv_read;
  wire send_read;
  assign recv_read = rctx_rd_valid & rctx_rd_ready;
  assign send_read = sctx_rd_valid & sctx_rd_ready;

  // Receive copy
  wire         recv_ce;
  wire [7:0]   recv_addr;
  wire [127:0] context_wdata;
  assign recv_ce = recv_read | ring_read_access | ring_write_access;
  assign recv_addr = (ring_read_access | ring_write_access) ? ring_qp : rctx_rd_qp;
  assign context_wdata = {ring_wdata, staged_word0};

  ude_ram_256x128 u_ctx_recv (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (recv_ce),
    .we      (ring_write_access),
    .addr    (recv_addr),
    .wdata   (context_wdata),
    .rdata   (rctx_rd_data)
  );

  // Send copy
  wire       send_ce;
  wire [7:0] send_addr;
  assign send_ce = send_read | ring_write_access;
  assign send_addr = ring_write_access ? ring_qp : sctx_rd_qp;

  ude_ram_256x128 u_ctx_send (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (send_ce),
    .we      (ring_write_access),
    .addr    (send_addr),
    .wdata   (context_wdata),
    .rdata   (sctx_rd_data)
  );

  // Wait for ring read data
  always @(posedge clk) begin
    if (reset) begin
      ring_read_wait <= 1'b0;
    end else begin
      ring_read_wait <= ring_read_access;
    end
  end

  // Answer the ring
  // The ring fields hold until done because the node keeps one access outstanding.
  always @(posedge clk) begin
    if (reset) begin
      ctx_reg_done <= 1'b0;
    end else begin
      ctx_reg_done <= ring_read_wait | (ring_pending & ring_write);
    end
  end

  always @(posedge clk) begin
    if (ring_read_wait) begin
      ctx_reg_rdata <= ring_word ? rctx_rd_data[127:64] : rctx_rd_data[63:0];
    end
  end

endmodule
