// Replica key check and claim

module ude_key_check (
  input  wire         clk,
  input  wire         reset,

  input  wire         issue_valid,
  input  wire         issue_slot,
  input  wire [7:0]   issue_qp,
  input  wire         issue_mcast,
  output wire         issue_ready,

  input  wire [1:0]   desc_bad,
  input  wire [47:0]  desc_dest_qpn,
  input  wire [31:0]  desc_pkey,
  input  wire [63:0]  desc_qkey,
  input  wire [47:0]  desc_src_qpn,
  input  wire [1:0]   desc_loopback,

  output wire         rctx_rd_valid,
  output wire [7:0]   rctx_rd_qp,
  input  wire         rctx_rd_ready,
  input  wire [127:0] rctx_rd_data,

  output wire         claim_req_valid,
  output wire [7:0]   claim_req_qp,
  input  wire         claim_req_ready,
  input  wire         claim_rsp_valid,
  input  wire         claim_rsp_ok,
  input  wire [15:0]  claim_rsp_wqe,

  output reg          push_valid,
  output reg          push_slot,
  output reg  [7:0]   push_qp,
  output reg  [15:0]  push_wqe,
  output reg  [7:0]   push_cqn,
  output reg          push_mcast,

  output reg          skip_valid,
  output reg          skip_slot,
  output reg          nobuf_valid,
  output reg          nobuf_slot,

  output reg          ev_drop_bad_qp,
  output reg          ev_drop_pkey,
  output reg          ev_drop_qkey,
  output reg          ev_drop_no_buffer,
  output wire         ev_loopback_skip
);

  // Claims in flight in the claim unit, which must answer within 8 cycles
  localparam WAIT_DEPTH = 8;
  // Five queue entries cover the loop from issue to claim request, so that a
  // replica can be issued every cycle.
  localparam QUEUE_DEPTH = 5;

  // Context read
  reg        read_valid;
  reg        read_slot;
  reg [7:0]  read_qp;
  reg        read_mcast;
  reg [2:0]  credits;

  wire read_go;
  assign read_go = read_valid & rctx_rd_ready;
  assign issue_ready = (~read_valid | rctx_rd_ready) & (credits != 3'd0);
  assign rctx_rd_valid = read_valid;
  assign rctx_rd_qp = read_qp;

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid | (read_valid & ~rctx_rd_ready);
    end
  end

  always @(posedge clk) begin
    if (issue_valid) begin
      read_slot <= issue_slot;
      read_qp <= issue_qp;
      read_mcast <= issue_mcast;
    end
  end

  // Context data
  reg       data_valid;
  reg       data_slot;
  reg [7:0] data_qp;
  reg       data_mcast;

  always @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_go;
    end
  end

  always @(posedge clk) begin
    data_slot <= read_slot;
    data_qp <= read_qp;
    data_mcast <= read_mcast;
  end

  // Check stage
  reg        chk_valid;
  reg        chk_slot;
  reg [7:0]  chk_qp;
  reg        chk_mcast;
  reg [1:0]  chk_state;
  reg [23:0] chk_ctx_qpn;
  reg [15:0] chk_ctx_pkey;
  reg [31:0] chk_ctx_qkey;
  reg [7:0]  chk_cqn;
  reg        chk_bad;
  reg [23:0] chk_dest_qpn;
  reg [15:0] chk_pkey;
  reg [31:0] chk_qkey;

  // Keep the loopback fields
  // Nothing reads them in this revision. They are kept so that honouring
  // block_mcast_loopback later adds only a compare to the skip below.
  (* keep *) reg        chk_loopback;
  (* keep *) reg [23:0] chk_src_qpn;
  (* keep *) reg        chk_block_loopback;

  always @(posedge clk) begin
    if (reset) begin
      chk_valid <= 1'b0;
    end else begin
      chk_valid <= data_valid;
    end
  end

  // Capture the context and the packet fields
  // A unicast replica can reach this point in the cycle after the second
  // header check, so desc_bad is read here and never earlier.
  always @(posedge clk) begin
    chk_slot <= data_slot;
    chk_qp <= data_qp;
    chk_mcast <= data_mcast;
    chk_state <= rctx_rd_data[1:0];
    chk_block_loopback <= rctx_rd_data[2];
    chk_ctx_qpn <= rctx_rd_data[31:8];
    chk_ctx_pkey <= rctx_rd_data[47:32];
    chk_ctx_qkey <= rctx_rd_data[79:48];
    chk_cqn <= rctx_rd_data[87:80];
    chk_bad <= desc_bad[data_slot];
    chk_dest_qpn <= data_slot ? desc_dest_qpn[47:24] : desc_dest_qpn[23:0];
    chk_pkey <= data_slot ? desc_pkey[31:16] : desc_pkey[15:0];
    chk_qkey <= data_slot ? desc_qkey[63:32] : desc_qkey[31:0];
    chk_loopback <= desc_loopback[data_slot];
    chk_src_qpn <= data_slot ? desc_src_qpn[47:24] : desc_src_qpn[23:0];
  end

  // Compare the keys
  // A replica of a packet that failed the header checks leaves here without
  // a claim and without a drop count, since the packet was counted already.
  wire bad_qp;
  wire bad_pkey;
  wire bad_qkey;
  wire pass;
  assign bad_qp = ~chk_state[1] | (~chk_mcast & (chk_dest_qpn != chk_ctx_qpn));
  assign bad_pkey = (chk_pkey[14:0] != chk_ctx_pkey[14:0]) | ~(chk_pkey[15] | chk_ctx_pkey[15]);
  assign bad_qkey = chk_qkey != chk_ctx_qkey;
  assign pass = chk_valid & ~chk_bad & ~bad_qp & ~bad_pkey & ~bad_qkey;
  assign ev_loopback_skip = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      skip_valid <= 1'b0;
      ev_drop_bad_qp <= 1'b0;
      ev_drop_pkey <= 1'b0;
      ev_drop_qkey <= 1'b0;
    end else begin
      skip_valid <= chk_valid & ~pass;
      ev_drop_bad_qp <= chk_valid & ~chk_bad & bad_qp;
      ev_drop_pkey <= chk_valid & ~chk_bad & ~bad_qp & bad_pkey;
      ev_drop_qkey <= chk_valid & ~chk_bad & ~bad_qp & ~bad_pkey & bad_qkey;
    end
  end

  always @(posedge clk) begin
    skip_slot <= chk_slot;
  end

  // Queue claim requests
  reg [QUEUE_DEPTH-1:0]   queue_slot;
  reg [7:0]               queue_qp [0:QUEUE_DEPTH-1];
  reg [7:0]               queue_cqn [0:QUEUE_DEPTH-1];
  reg [QUEUE_DEPTH-1:0]   queue_mcast;
  reg [2:0]               queue_head;
  reg [2:0]               queue_tail;
  reg [2:0]               queue_count;

  wire queue_pop;
  assign claim_req_valid = queue_count != 3'd0;
  assign claim_req_qp = queue_qp[queue_head];
  assign queue_pop = claim_req_valid & claim_req_ready;

  always @(posedge clk) begin
    if (reset) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 3'd0;
      credits <= QUEUE_DEPTH;
    end else begin
      if (pass) begin
        queue_tail <= (queue_tail == QUEUE_DEPTH - 1) ? 3'd0 : queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == QUEUE_DEPTH - 1) ? 3'd0 : queue_head + 3'd1;
      end
      queue_count <= queue_count + {2'd0, pass} - {2'd0, queue_pop};
      credits <= credits - {2'd0, issue_valid} + {2'd0, queue_pop} + {2'd0, chk_valid & ~pass};
    end
  end

  always @(posedge clk) begin
    if (pass) begin
      queue_slot[queue_tail] <= chk_slot;
      queue_qp[queue_tail] <= chk_qp;
      queue_cqn[queue_tail] <= chk_cqn;
      queue_mcast[queue_tail] <= chk_mcast;
    end
  end

  // Match claim responses
  // Responses come back in request order, so a small queue pairs each one
  // with its replica whatever the claim unit's latency is.
  reg [WAIT_DEPTH-1:0]   wait_slot;
  reg [7:0]              wait_qp [0:WAIT_DEPTH-1];
  reg [7:0]              wait_cqn [0:WAIT_DEPTH-1];
  reg [WAIT_DEPTH-1:0]   wait_mcast;
  reg [2:0]              wait_head;
  reg [2:0]              wait_tail;

  always @(posedge clk) begin
    if (reset) begin
      wait_head <= 3'd0;
      wait_tail <= 3'd0;
    end else begin
      if (queue_pop) begin
        wait_tail <= wait_tail + 3'd1;
      end
      if (claim_rsp_valid) begin
        wait_head <= wait_head + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (queue_pop) begin
      wait_slot[wait_tail] <= queue_slot[queue_head];
      wait_qp[wait_tail] <= claim_req_qp;
      wait_cqn[wait_tail] <= queue_cqn[queue_head];
      wait_mcast[wait_tail] <= queue_mcast[queue_head];
    end
  end

  // Hand the replica to the writer
  always @(posedge clk) begin
    if (reset) begin
      push_valid <= 1'b0;
      nobuf_valid <= 1'b0;
      ev_drop_no_buffer <= 1'b0;
    end else begin
      push_valid <= claim_rsp_valid & claim_rsp_ok;
      nobuf_valid <= claim_rsp_valid & ~claim_rsp_ok;
      ev_drop_no_buffer <= claim_rsp_valid & ~claim_rsp_ok;
    end
  end

  always @(posedge clk) begin
    push_slot <= wait_slot[wait_head];
    push_qp <= wait_qp[wait_head];
    push_wqe <= claim_rsp_wqe;
    push_cqn <= wait_cqn[wait_head];
    push_mcast <= wait_mcast[wait_head];
    nobuf_slot <= wait_slot[wait_head];
  end

endmodule
