// Multicast group table

module ude_mcast_table (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         lookup_valid,
  input  wire [31:0]  lookup_group,
  output reg          lookup_done,
  output reg          lookup_hit,
  output reg  [4:0]   lookup_count,
  output reg  [127:0] lookup_slots,

  input  wire         mcast_reg_valid,
  input  wire         reg_write,
  input  wire [15:0]  reg_addr,
  input  wire [63:0]  reg_wdata,
  output reg          mcast_reg_done,
  output reg  [63:0]  mcast_reg_rdata
);

  // Register the ring access
  reg        ring_valid;
  reg        ring_write;
  reg [5:0]  ring_entry;
  reg [1:0]  ring_word;
  reg [63:0] ring_wdata;

  always @(posedge clk) begin
    if (reset) begin
      ring_valid <= 1'b0;
    end else begin
      ring_valid <= mcast_reg_valid;
    end
  end

  always @(posedge clk) begin
    if (mcast_reg_valid) begin
      ring_write <= reg_write;
      ring_entry <= reg_addr[7:2];
      ring_word <= reg_addr[1:0];
      ring_wdata <= reg_wdata;
    end
  end

  // Stage words 0 to 2
  reg [191:0] staged;

  wire ring_stage;
  wire ring_port;
  assign ring_stage = ring_valid & ring_write & (ring_word != 2'd3);
  assign ring_port = ring_valid & ~ring_stage;

  always @(posedge clk) begin
    if (ring_stage & (ring_word == 2'd0)) begin
      staged[63:0] <= ring_wdata;
    end
    if (ring_stage & (ring_word == 2'd1)) begin
      staged[127:64] <= ring_wdata;
    end
    if (ring_stage & (ring_word == 2'd2)) begin
      staged[191:128] <= ring_wdata;
    end
  end

  // Hash the group address
  reg        lookup_pending;
  reg [31:0] lookup_address;
  reg [5:0]  lookup_index;

  wire [5:0] hash;
  wire       lookup_read;
  assign hash = lookup_group[5:0] ^ lookup_group[11:6] ^ lookup_group[17:12] ^ lookup_group[23:18] ^ lookup_group[29:24] ^ {4'd0, lookup_group[31:30]};
  assign lookup_read = lookup_pending & ~ring_port;

  always @(posedge clk) begin
    if (reset) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= lookup_valid | (lookup_pending & ~lookup_read);
    end
  end

  always @(posedge clk) begin
    if (lookup_valid) begin
      lookup_address <= lookup_group;
      lookup_index <= hash;
    end
  end

  // Share the table port
  // The ring access takes the port for its one cycle and a waiting lookup
  // reads in the next.
  wire         table_ce;
  wire         table_we;
  wire [5:0]   table_addr;
  wire [255:0] table_wdata;
  wire [255:0] table_rdata;
  assign table_ce = ring_port | lookup_read;
  assign table_we = ring_port & ring_write;
  assign table_addr = ring_port ? ring_entry : lookup_index;
  assign table_wdata = {ring_wdata, staged};

  ude_ram_64x256 u_mcast_group (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (table_wdata),
    .rdata   (table_rdata)
  );

  // Compare the entry
  reg lookup_data;
  reg ring_data;

  wire [4:0] entry_count;
  assign entry_count = table_rdata[36:32];

  always @(posedge clk) begin
    if (reset) begin
      lookup_data <= 1'b0;
      ring_data <= 1'b0;
      lookup_done <= 1'b0;
      mcast_reg_done <= 1'b0;
    end else begin
      lookup_data <= lookup_read;
      ring_data <= ring_port & ~ring_write;
      lookup_done <= lookup_data;
      mcast_reg_done <= ring_stage | (ring_port & ring_write) | ring_data;
    end
  end

  always @(posedge clk) begin
    if (lookup_data) begin
      lookup_hit <= (table_rdata[31:0] == lookup_address) & (entry_count != 5'd0) & (entry_count <= 5'd16);
      lookup_count <= entry_count;
      lookup_slots <= table_rdata[167:40];
    end
    if (ring_data) begin
      mcast_reg_rdata <= table_rdata[ring_word * 64 +: 64];
    end else if (ring_valid) begin
      mcast_reg_rdata <= 64'd0;
    end
  end

endmodule
