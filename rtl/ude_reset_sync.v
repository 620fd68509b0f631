// Reset synchronizer

module ude_reset_sync (
  input  wire clk,
  input  wire rst_n_pin,
  output wire reset
);

  reg meta;
  reg stable;

  // Sample the pin twice, so assertion and release both take two edges
  // The flops carry no reset of their own because the pin is their data.
  always @(posedge clk) begin
    meta <= rst_n_pin;
    stable <= meta;
  end

  assign reset = ~stable;

endmodule
