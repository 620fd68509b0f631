// Model of fakeram7_256x256

module fakeram7_256x256 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [7:0] addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:255];

  // Write, or read with one cycle of latency
  // A write cycle leaves rd_out unknown, which two-state simulators see as
  // scrambled data, so a design that expects read data after a write fails.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= ~(wd_in ^ {256{1'bx}});
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
