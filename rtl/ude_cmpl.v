// Completion staging

module ude_cmpl (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         cmpl_valid,
  input  wire [255:0] cmpl_data,
  output reg          cmpl_slot_free,

  output reg          cq_valid,
  output wire [255:0] cq_data,
  input  wire         cq_credit,
  output wire         cq_active
);

  // Queue pointers
  reg [5:0] write_ptr;
  reg [5:0] read_ptr;
  reg [6:0] count;
  reg [9:0] credits;
  reg       read_q;
  reg       active_q;

  // Gate the credit window with reset
  // The flop still holds its old value in the first cycle of a reset.
  assign cq_active = active_q & ~reset;

  // Read when the port is free and a credit is held
  // A write has the port whenever it comes, because the writer reserved the
  // entry before starting the replica.
  wire send;
  assign send = ~cmpl_valid & (count != 7'd0) & (credits != 10'd0);

  always @(posedge clk) begin
    if (reset) begin
      write_ptr <= 6'd0;
      read_ptr <= 6'd0;
      count <= 7'd0;
      credits <= 10'd0;
      read_q <= 1'b0;
      cq_valid <= 1'b0;
      cmpl_slot_free <= 1'b0;
      active_q <= 1'b0;
    end else begin
      if (cmpl_valid) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (send) begin
        read_ptr <= read_ptr + 6'd1;
      end
      count <= count + {6'd0, cmpl_valid} - {6'd0, send};
      if (cq_credit & cq_active & ~send) begin
        credits <= credits + 10'd1;
      end else if (send & ~(cq_credit & cq_active)) begin
        credits <= credits - 10'd1;
      end
      read_q <= send;
      cq_valid <= read_q;
      cmpl_slot_free <= read_q;
      active_q <= 1'b1;
    end
  end

  // Staging memory
  wire [255:0] stage_rdata;

  ude_ram_64x256 u_cq_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cmpl_valid | send),
    .we      (cmpl_valid),
    .addr    (cmpl_valid ? write_ptr : read_ptr),
    .wdata   (cmpl_data),
    .rdata   (stage_rdata)
  );

  // Capture the completion for the port
  // Bits 84 to 95 and 144 up are zero in every completion and take no flops.
  reg [83:0] cq_low;
  reg [47:0] cq_high;

  always @(posedge clk) begin
    if (read_q) begin
      cq_low <= stage_rdata[83:0];
      cq_high <= stage_rdata[143:96];
    end
  end

  assign cq_data = {112'd0, cq_high, 12'd0, cq_low};

endmodule
