// SRAM wrapper, 256x32

module ude_ram_256x32 (
  input  wire clk,
  input  wire scan_en,
  input  wire ce,
  input  wire we,
  input  wire [7:0] addr,
  input  wire [31:0] wdata,
  output wire [31:0] rdata
);

  // Hold the macro off during scan shift
  wire macro_enable;
  assign macro_enable = ce & ~scan_en;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
