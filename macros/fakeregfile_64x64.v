// Model of fakeregfile_64x64

module fakeregfile_64x64 (
  input  wire rclk,
  input  wire ren_in,
  input  wire [5:0] raddr_in,
  output reg  [63:0] rdata_out,
  input  wire wclk,
  input  wire wen_in,
  input  wire [5:0] waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read with one cycle of latency
  // A read of the word written at the same edge returns unknown data
  // (scrambled in two-state simulators), so a design that depends on it fails.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~(mem[raddr_in] ^ {64{1'bx}});
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
