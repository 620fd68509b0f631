// Work request intake

module ude_wr_intake (
  input  wire         clk,
  input  wire         reset,

  input  wire         wr_valid,
  output wire         wr_ready,
  input  wire [127:0] wr_data,

  input  wire         enable,
  input  wire         hold,

  output reg          req_valid,
  input  wire         req_ready,
  output wire [7:0]   req_qp,
  output wire [23:0]  req_ah,
  output wire [23:0]  req_dest_qpn,
  output wire [31:0]  req_qkey,
  output wire [15:0]  req_length,
  output wire [15:0]  req_wqe,
  output wire         req_solicited
);

  reg [120:0] request;
  reg         ready_q;

  // Gate ready with reset
  // The ready flop still holds its old value in the first cycle of a reset.
  assign wr_ready = ready_q & ~reset;

  wire accept;
  wire issue;
  wire full_next;
  assign accept = wr_valid & wr_ready;
  assign issue = req_valid & req_ready;
  assign full_next = accept | (req_valid & ~issue);

  // Track the one-entry slot
  // wr_ready comes from a flop, so the slot takes at most one request every
  // second cycle, which is the rate of the two-beat header stream.
  always @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      req_valid <= full_next;
      ready_q <= enable & ~hold & ~full_next;
    end
  end

  // Load the request
  always @(posedge clk) begin
    if (accept) begin
      request <= wr_data[120:0];
    end
  end

  // Decode fields
  assign req_qp = request[7:0];
  assign req_ah = request[31:8];
  assign req_dest_qpn = request[55:32];
  assign req_qkey = request[87:56];
  assign req_length = request[103:88];
  assign req_wqe = request[119:104];
  assign req_solicited = request[120];

endmodule
