// Macro enables during scan shift

`timescale 1ns/1ps

module macro_shift_top;

  rotorua_ude_tb bench ();

  longint cycle;
  longint shift_edges;
  longint start_cycle;
  longint length;
  bit in_shift;
  int enabled_edges;

  initial begin
    cycle = 0;
    shift_edges = 0;
    enabled_edges = 0;
    in_shift = 0;
    if (!$value$plusargs("shift_start=%d", start_cycle)) start_cycle = 3000;
    if (!$value$plusargs("shift_cycles=%d", length)) length = 2000;
  end

  // Hold scan_en high for a window of the run
  // The bench keeps its traffic going, so the logic in front of the macros
  // keeps asking for accesses, which the wrappers must hold off.
  always @(posedge bench.clk) begin
    cycle++;
    if (cycle == start_cycle) begin
      force bench.dut.scan_en = 1'b1;
      in_shift = 1;
      $display("MACRO_SHIFT scan_en forced high at clk edge %0d", cycle);
    end
    if (cycle == start_cycle + length) begin
      release bench.dut.scan_en;
      in_shift = 0;
      $display("MACRO_SHIFT scan_en released at clk edge %0d", cycle);
    end
    if (in_shift) shift_edges++;
  end

  final begin
    $display("MACRO_SHIFT shift_edges %0d enabled_edges %0d", shift_edges, enabled_edges);
  end

endmodule

// Report a macro port enabled at one of its clock edges during shift
module macro_shift_monitor (
  input wire clk,
  input wire enable
);

  int reported = 0;

  always @(posedge clk) begin
    if (macro_shift_top.in_shift && enable !== 1'b0) begin
      macro_shift_top.enabled_edges++;
      if (reported < 3) $display("MACRO_SHIFT enabled %m at clk edge %0d", macro_shift_top.cycle);
      reported++;
    end
  end

endmodule

bind fakeram7_256x32 macro_shift_monitor u_shift_ce (.clk(clk), .enable(ce_in));
bind fakeram7_256x256 macro_shift_monitor u_shift_ce (.clk(clk), .enable(ce_in));
bind fakeram_256x128 macro_shift_monitor u_shift_ce (.clk(clk), .enable(ce_in));
bind fakeram7_64x256 macro_shift_monitor u_shift_ce (.clk(clk), .enable(ce_in));
bind fakeregfile_64x64 macro_shift_monitor u_shift_read (.clk(rclk), .enable(ren_in));
bind fakeregfile_64x64 macro_shift_monitor u_shift_write (.clk(wclk), .enable(wen_in));
