// SRAM wrapper, 64x256

module ude_ram_64x256 (
  input  wire clk,
  input  wire scan_en,
  input  wire ce,
  input  wire we,
  input  wire [5:0] addr,
  input  wire [255:0] wdata,
  output wire [255:0] rdata
);

  // Hold the macro off during scan shift
  wire macro_enable;
  assign macro_enable = ce & ~scan_en;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
