// Bit synchronizer

module ude_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire reset,
  input  wire d,
  output wire q
);

  reg meta;
  reg stable;

  // Sample the asynchronous input twice
  always @(posedge clk) begin
    if (reset) begin
      meta <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      meta <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
