// Register file wrapper, 64x64

module ude_regfile_64x64 (
  input  wire clk,
  input  wire scan_en,
  input  wire ren,
  input  wire [5:0] raddr,
  output wire [63:0] rdata,
  input  wire wen,
  input  wire [5:0] waddr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask
);

  // Hold both ports off during scan shift
  wire read_enable;
  wire write_enable;
  assign read_enable = ren & ~scan_en;
  assign write_enable = wen & ~scan_en;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
