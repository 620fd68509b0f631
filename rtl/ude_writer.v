// Replica writer

module ude_writer #(
  parameter REPLICA_CONTEXTS = 10
) (
  input  wire         clk,
  input  wire         reset,

  input  wire         push_valid,
  input  wire         push_slot,
  input  wire [7:0]   push_qp,
  input  wire [15:0]  push_wqe,
  input  wire [7:0]   push_cqn,
  input  wire         push_mcast,

  input  wire [319:0] desc_grh,
  input  wire [47:0]  desc_src_qpn,
  input  wire [25:0]  desc_len,
  input  wire [15:0]  desc_beats,
  input  wire [1:0]   desc_se,
  input  wire [1:0]   desc_loopback,
  input  wire [31:0]  desc_pkey,

  input  wire         end_valid,
  input  wire         end_slot,
  input  wire         end_error,
  input  wire [15:0]  slot_count,
  input  wire [1:0]   slot_done,
  input  wire [1:0]   slot_error,
  input  wire [25:0]  slot_received,

  output reg          rd_valid,
  output reg          rd_slot,
  output reg  [6:0]   rd_beat,
  input  wire [255:0] rd_data,
  output reg          fetch_done_valid,
  output reg          fetch_done_slot,

  output reg          dma_valid,
  input  wire         dma_ready,
  output reg  [255:0] dma_data,
  output reg  [7:0]   dma_qp,
  output reg  [15:0]  dma_wqe_index,
  output wire [15:0]  dma_offset,
  output reg  [5:0]   dma_bytes,
  output reg          dma_last,

  output reg          cmpl_valid,
  output wire [255:0] cmpl_data,
  input  wire         cmpl_slot_free,

  output reg          context_release,
  output reg          ev_replica_delivered
);

  // The output queue covers the 6-cycle loop from a beat's issue to the
  // return of its credit.
  localparam N = REPLICA_CONTEXTS;
  localparam IW = (N > 8) ? 4 : ((N > 4) ? 3 : 2);
  localparam [31:0] LAST_INDEX = N - 1;
  localparam OUT_DEPTH = 6;
  localparam STAGE_ENTRIES = 64;

  localparam KIND_GRH0 = 2'd0;
  localparam KIND_GRH1 = 2'd1;
  localparam KIND_PAYLOAD = 2'd2;

  // Replica contexts
  reg          ctx_slot [0:N-1];
  reg [7:0]    ctx_beats [0:N-1];
  reg [12:0]   ctx_len [0:N-1];
  reg [159:0]  ctx_grh [0:N-1];
  reg [7:0]    ctx_qp [0:N-1];
  reg [15:0]   ctx_wqe [0:N-1];
  reg [7:0]    ctx_cqn [0:N-1];
  reg [23:0]   ctx_src_qpn [0:N-1];
  reg [15:0]   ctx_pkey [0:N-1];
  reg          ctx_mcast [0:N-1];
  reg          ctx_se [0:N-1];
  reg          ctx_loopback [0:N-1];
  reg [12:0]   ctx_written_len [0:N-1];
  reg [N-1:0]  ctx_known;
  reg [N-1:0]  ctx_error;
  reg [N-1:0]  ctx_written;
  reg [IW-1:0] ctx_tail;

  integer i;

  // Take a claimed replica
  // When the buffer holds back a packet's last write, it sets the done flag
  // a cycle after the verdict, so a replica pushed in that cycle takes the
  // verdict from the cycle before, which the buffer's error flag then holds.
  reg  end_last_valid;
  reg  end_last_slot;
  wire push_after_end;
  wire push_known;
  wire push_error;

  always @(posedge clk) begin
    if (reset) begin
      end_last_valid <= 1'b0;
    end else begin
      end_last_valid <= end_valid;
    end
  end

  always @(posedge clk) begin
    end_last_slot <= end_slot;
  end

  assign push_after_end = end_last_valid & (end_last_slot == push_slot);
  assign push_known = slot_done[push_slot] | push_after_end | (end_valid & (end_slot == push_slot));
  assign push_error = (slot_done[push_slot] | push_after_end) ? slot_error[push_slot] : end_error;

  always @(posedge clk) begin
    if (reset) begin
      ctx_tail <= {IW{1'b0}};
    end else if (push_valid) begin
      ctx_tail <= (ctx_tail == LAST_INDEX[IW-1:0]) ? {IW{1'b0}} : ctx_tail + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (push_valid) begin
      ctx_slot[ctx_tail] <= push_slot;
      ctx_qp[ctx_tail] <= push_qp;
      ctx_wqe[ctx_tail] <= push_wqe;
      ctx_cqn[ctx_tail] <= push_cqn;
      ctx_mcast[ctx_tail] <= push_mcast;
      ctx_beats[ctx_tail] <= push_slot ? desc_beats[15:8] : desc_beats[7:0];
      ctx_len[ctx_tail] <= push_slot ? desc_len[25:13] : desc_len[12:0];
      ctx_grh[ctx_tail] <= push_slot ? desc_grh[319:160] : desc_grh[159:0];
      ctx_src_qpn[ctx_tail] <= push_slot ? desc_src_qpn[47:24] : desc_src_qpn[23:0];
      ctx_pkey[ctx_tail] <= push_slot ? desc_pkey[31:16] : desc_pkey[15:0];
      ctx_se[ctx_tail] <= desc_se[push_slot];
      ctx_loopback[ctx_tail] <= desc_loopback[push_slot];
    end
  end

  // Mark length verdicts
  // A context keeps its verdict once known, because its buffer may already
  // hold the next packet.
  always @(posedge clk) begin
    for (i = 0; i < N; i = i + 1) begin
      if (reset) begin
        ctx_known[i] <= 1'b0;
      end else if (push_valid & (ctx_tail == i[IW-1:0])) begin
        ctx_known[i] <= push_known;
        ctx_error[i] <= push_error;
      end else if (end_valid & (ctx_slot[i] == end_slot) & ~ctx_known[i]) begin
        ctx_known[i] <= 1'b1;
        ctx_error[i] <= end_error;
      end
    end
  end

  // Fetch state
  reg [1:0]    phase;
  reg [IW-1:0] fetch_ptr;
  reg [IW:0]   fetch_avail;
  reg [IW-1:0] cur_idx;
  reg          cur_slot;
  reg [7:0]    cur_beats;
  reg [12:0]   cur_len;
  reg [6:0]    beat;
  reg [7:0]    beat_next;
  reg [OUT_DEPTH-1:0] out_credits;
  reg [6:0]    stage_credits;
  reg          pop_q;

  // Decide the next beat
  // A payload beat goes once the beat after it is written, or once the
  // packet's verdict is known, so that dma_last always lands on the final beat
  // and a short stream is cut at the bytes received.
  wire [7:0]  count;
  wire        done;
  wire [12:0] received;
  wire        room;
  wire        bypass;
  wire        start;
  wire        grh1_go;
  wire        grh1_last;
  wire        stated_last;
  wire        more;
  wire        short;
  wire        payload_go;
  wire        payload_last;
  wire        final_go;
  wire [5:0]  stated_bytes;
  wire [5:0]  short_bytes;
  assign count = cur_slot ? slot_count[15:8] : slot_count[7:0];

  // Compare against both buffers' counts and pick one after
  wire [1:0] written_here;
  wire [1:0] written_next;
  assign written_here[0] = {1'b0, beat} < slot_count[7:0];
  assign written_here[1] = {1'b0, beat} < slot_count[15:8];
  assign written_next[0] = beat_next < slot_count[7:0];
  assign written_next[1] = beat_next < slot_count[15:8];
  assign done = slot_done[cur_slot];
  assign received = cur_slot ? slot_received[25:13] : slot_received[12:0];
  assign room = out_credits[0];
  assign bypass = fetch_avail == 0;
  assign start = (phase == KIND_GRH0) & (~bypass | push_valid) & (stage_credits != 7'd0) & room;
  assign grh1_go = (phase == KIND_GRH1) & room & ((cur_beats == 8'd0) | (count != 8'd0) | done);
  assign grh1_last = (cur_beats == 8'd0) | (count == 8'd0);
  assign stated_last = beat_next == cur_beats;
  assign more = written_next[cur_slot];
  assign short = received < cur_len;
  assign payload_go = (phase == KIND_PAYLOAD) & room & written_here[cur_slot] & ((~stated_last & more) | done);
  assign payload_last = stated_last | ~more;
  assign final_go = (grh1_go & grh1_last) | (payload_go & payload_last);
  assign stated_bytes = (cur_len[4:0] == 5'd0) ? 6'd32 : {1'b0, cur_len[4:0]};
  assign short_bytes = (received[4:0] == 5'd0) ? 6'd32 : {1'b0, received[4:0]};

  always @(posedge clk) begin
    if (reset) begin
      phase <= KIND_GRH0;
      fetch_ptr <= {IW{1'b0}};
      fetch_avail <= {(IW + 1){1'b0}};
      out_credits <= {OUT_DEPTH{1'b1}};
      stage_credits <= STAGE_ENTRIES;
    end else begin
      if (start) begin
        phase <= KIND_GRH1;
        fetch_ptr <= (fetch_ptr == LAST_INDEX[IW-1:0]) ? {IW{1'b0}} : fetch_ptr + 1'b1;
      end else if (grh1_go) begin
        phase <= grh1_last ? KIND_GRH0 : KIND_PAYLOAD;
      end else if (payload_go & payload_last) begin
        phase <= KIND_GRH0;
      end
      if (push_valid & ~start) begin
        fetch_avail <= fetch_avail + 1'b1;
      end else if (start & ~push_valid) begin
        fetch_avail <= fetch_avail - 1'b1;
      end
      if (pop_q & ~(start | grh1_go | payload_go)) begin
        out_credits <= {out_credits[OUT_DEPTH-2:0], 1'b1};
      end else if (~pop_q & (start | grh1_go | payload_go)) begin
        out_credits <= {1'b0, out_credits[OUT_DEPTH-1:1]};
      end
      stage_credits <= stage_credits - {6'd0, start} + {6'd0, cmpl_slot_free};
    end
  end

  // Load the replica to fetch
  // With no context waiting, the replica being pushed starts at once.
  always @(posedge clk) begin
    if (start) begin
      cur_idx <= fetch_ptr;
      if (bypass) begin
        cur_slot <= push_slot;
        cur_beats <= push_slot ? desc_beats[15:8] : desc_beats[7:0];
        cur_len <= push_slot ? desc_len[25:13] : desc_len[12:0];
      end else begin
        cur_slot <= ctx_slot[fetch_ptr];
        cur_beats <= ctx_beats[fetch_ptr];
        cur_len <= ctx_len[fetch_ptr];
      end
    end
    if (grh1_go) begin
      beat <= 7'd0;
      beat_next <= 8'd1;
    end else if (payload_go) begin
      beat <= beat + 7'd1;
      beat_next <= beat_next + 8'd1;
    end
  end

  // Record the bytes written
  reg          final_q;
  reg [IW-1:0] final_idx;
  reg [12:0]   final_len;

  always @(posedge clk) begin
    if (reset) begin
      final_q <= 1'b0;
    end else begin
      final_q <= final_go;
    end
  end

  always @(posedge clk) begin
    final_idx <= cur_idx;
    final_len <= grh1_go ? 13'd0 : (short ? received : cur_len);
    if (final_q) begin
      ctx_written_len[final_idx] <= final_len;
    end
  end

  // Issue the beat
  reg          token_valid;
  reg [1:0]    token_kind;
  reg [IW-1:0] token_idx;
  reg [12:0]   token_offset;
  reg [5:0]    token_bytes;
  reg          token_last;

  always @(posedge clk) begin
    if (reset) begin
      token_valid <= 1'b0;
      rd_valid <= 1'b0;
      fetch_done_valid <= 1'b0;
    end else begin
      token_valid <= start | grh1_go | payload_go;
      rd_valid <= payload_go;
      fetch_done_valid <= final_go;
    end
  end

  always @(posedge clk) begin
    rd_slot <= cur_slot;
    rd_beat <= beat;
    fetch_done_slot <= cur_slot;
    if (start) begin
      token_kind <= KIND_GRH0;
      token_idx <= fetch_ptr;
      token_offset <= 13'd0;
      token_bytes <= 6'd32;
      token_last <= 1'b0;
    end else if (grh1_go) begin
      token_kind <= KIND_GRH1;
      token_idx <= cur_idx;
      token_offset <= 13'd32;
      token_bytes <= 6'd8;
      token_last <= grh1_last;
    end else begin
      token_kind <= KIND_PAYLOAD;
      token_idx <= cur_idx;
      token_offset <= {beat_next, 5'd8};
      token_bytes <= ~payload_last ? 6'd32 : (short ? short_bytes : stated_bytes);
      token_last <= payload_last;
    end
  end

  // Follow the buffer read
  // Read data leaves the buffers two cycles after the request.
  reg          follow_valid [0:1];
  reg [1:0]    follow_kind [0:1];
  reg [IW-1:0] follow_idx [0:1];
  reg [12:0]   follow_offset [0:1];
  reg [5:0]    follow_bytes [0:1];
  reg          follow_last [0:1];

  always @(posedge clk) begin
    if (reset) begin
      follow_valid[0] <= 1'b0;
      follow_valid[1] <= 1'b0;
    end else begin
      follow_valid[0] <= token_valid;
      follow_valid[1] <= follow_valid[0];
    end
  end

  always @(posedge clk) begin
    follow_kind[0] <= token_kind;
    follow_idx[0] <= token_idx;
    follow_offset[0] <= token_offset;
    follow_bytes[0] <= token_bytes;
    follow_last[0] <= token_last;
    follow_kind[1] <= follow_kind[0];
    follow_idx[1] <= follow_idx[0];
    follow_offset[1] <= follow_offset[0];
    follow_bytes[1] <= follow_bytes[0];
    follow_last[1] <= follow_last[0];
  end

  // Build the beat data
  wire [159:0] beat_grh;
  wire [255:0] beat_data;
  assign beat_grh = ctx_grh[follow_idx[1]];
  assign beat_data = (follow_kind[1] == KIND_PAYLOAD) ? rd_data : ((follow_kind[1] == KIND_GRH1) ? {192'd0, beat_grh[159:96]} : {beat_grh[95:0], 160'd0});

  // Output queue
  reg [255:0]  queue_data [0:OUT_DEPTH-1];
  reg [IW-1:0] queue_idx [0:OUT_DEPTH-1];
  reg [12:0]   queue_offset [0:OUT_DEPTH-1];
  reg [5:0]    queue_bytes [0:OUT_DEPTH-1];
  reg          queue_last [0:OUT_DEPTH-1];
  reg [2:0]    queue_head;
  reg [2:0]    queue_tail;
  reg [2:0]    queue_count;
  reg [IW-1:0] out_idx;

  reg [12:0]   dma_offset_q;

  wire load;
  assign dma_offset = {3'd0, dma_offset_q};
  assign load = (~dma_valid | dma_ready) & (queue_count != 3'd0);

  always @(posedge clk) begin
    if (reset) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 3'd0;
      pop_q <= 1'b0;
      dma_valid <= 1'b0;
    end else begin
      if (follow_valid[1]) begin
        queue_tail <= (queue_tail == OUT_DEPTH - 1) ? 3'd0 : queue_tail + 3'd1;
      end
      if (load) begin
        queue_head <= (queue_head == OUT_DEPTH - 1) ? 3'd0 : queue_head + 3'd1;
      end
      queue_count <= queue_count + {2'd0, follow_valid[1]} - {2'd0, load};
      pop_q <= load;
      if (load) begin
        dma_valid <= 1'b1;
      end else if (dma_ready) begin
        dma_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (follow_valid[1]) begin
      queue_data[queue_tail] <= beat_data;
      queue_idx[queue_tail] <= follow_idx[1];
      queue_offset[queue_tail] <= follow_offset[1];
      queue_bytes[queue_tail] <= follow_bytes[1];
      queue_last[queue_tail] <= follow_last[1];
    end
  end

  // Drive the DMA port
  always @(posedge clk) begin
    if (load) begin
      dma_data <= queue_data[queue_head];
      dma_qp <= ctx_qp[queue_idx[queue_head]];
      dma_wqe_index <= ctx_wqe[queue_idx[queue_head]];
      dma_offset_q <= queue_offset[queue_head];
      dma_bytes <= queue_bytes[queue_head];
      out_idx <= queue_idx[queue_head];
    end
  end

  // Reset the last flag
  // dma_last is a control output, so it must be known after reset even
  // while dma_valid is low.
  always @(posedge clk) begin
    if (reset) begin
      dma_last <= 1'b0;
    end else if (load) begin
      dma_last <= queue_last[queue_head];
    end
  end

  // Send completions in replica order
  reg [IW-1:0] cmpl_ptr;

  wire         cmpl_go;
  wire [159:0] cmpl_grh;
  wire [12:0]  cmpl_length;
  assign cmpl_go = ctx_written[cmpl_ptr] & ctx_known[cmpl_ptr];
  assign cmpl_grh = ctx_grh[cmpl_ptr];
  assign cmpl_length = ctx_written_len[cmpl_ptr] + 13'd40;

  always @(posedge clk) begin
    if (reset) begin
      ctx_written <= {N{1'b0}};
      cmpl_ptr <= {IW{1'b0}};
      cmpl_valid <= 1'b0;
      context_release <= 1'b0;
      ev_replica_delivered <= 1'b0;
    end else begin
      if (cmpl_go) begin
        ctx_written[cmpl_ptr] <= 1'b0;
        cmpl_ptr <= (cmpl_ptr == LAST_INDEX[IW-1:0]) ? {IW{1'b0}} : cmpl_ptr + 1'b1;
      end
      if (dma_valid & dma_ready & dma_last) begin
        ctx_written[out_idx] <= 1'b1;
      end
      cmpl_valid <= cmpl_go;
      context_release <= cmpl_go;
      ev_replica_delivered <= cmpl_go & ~ctx_error[cmpl_ptr];
    end
  end

  // Build the completion
  reg [15:0] cmpl_wqe;
  reg [7:0]  cmpl_qp;
  reg [7:0]  cmpl_cqn;
  reg [23:0] cmpl_src_qpn;
  reg        cmpl_error;
  reg [12:0] cmpl_byte_length;
  reg        cmpl_mcast;
  reg        cmpl_se;
  reg        cmpl_loopback;
  reg [15:0] cmpl_pkey;
  reg [31:0] cmpl_src_ip;

  always @(posedge clk) begin
    cmpl_wqe <= ctx_wqe[cmpl_ptr];
    cmpl_qp <= ctx_qp[cmpl_ptr];
    cmpl_cqn <= ctx_cqn[cmpl_ptr];
    cmpl_src_qpn <= ctx_src_qpn[cmpl_ptr];
    cmpl_error <= ctx_error[cmpl_ptr];
    cmpl_byte_length <= cmpl_length;
    cmpl_mcast <= ctx_mcast[cmpl_ptr];
    cmpl_se <= ctx_se[cmpl_ptr];
    cmpl_loopback <= ctx_loopback[cmpl_ptr];
    cmpl_pkey <= ctx_pkey[cmpl_ptr];
    cmpl_src_ip <= {cmpl_grh[103:96], cmpl_grh[111:104], cmpl_grh[119:112], cmpl_grh[127:120]};
  end

  assign cmpl_data = {112'd0, cmpl_src_ip, cmpl_pkey, 12'd0, cmpl_loopback, cmpl_se, cmpl_mcast, 1'b1, 3'd0, cmpl_byte_length, 7'd0, cmpl_error, cmpl_src_qpn, cmpl_cqn, cmpl_qp, cmpl_wqe};

endmodule
