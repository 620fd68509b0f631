// Register ring node

module ude_ring_node (
  input  wire         ring_clk,
  input  wire         ring_reset,
  input  wire         clk,
  input  wire         core_reset,

  input  wire         ring_in_valid,
  input  wire [95:0]  ring_in_data,
  output reg          ring_out_valid,
  output reg  [95:0]  ring_out_data,

  output reg          control_enable,

  output reg          reg_write,
  output reg  [15:0]  reg_addr,
  output reg  [63:0]  reg_wdata,
  output reg          ctx_reg_valid,
  input  wire         ctx_reg_done,
  input  wire [63:0]  ctx_reg_rdata,
  output reg          idx_reg_valid,
  input  wire         idx_reg_done,
  input  wire [63:0]  idx_reg_rdata,
  output reg          mcast_reg_valid,
  input  wire         mcast_reg_done,
  input  wire [63:0]  mcast_reg_rdata,
  output reg          ah_reg_valid,
  input  wire         ah_reg_done,

  input  wire         ev_rx_packet,
  input  wire [1:0]   ev_drop_bad_packet,
  input  wire         ev_drop_unknown_group,
  input  wire         ev_drop_bad_qp,
  input  wire         ev_drop_pkey,
  input  wire         ev_drop_qkey,
  input  wire         ev_drop_no_buffer,
  input  wire [1:0]   ev_length_error,
  input  wire         ev_replica_delivered,
  input  wire         ev_tx_header,
  input  wire         ev_tx_dropped,
  input  wire         ev_fill_discarded,
  input  wire         ev_loopback_skip
);

  localparam [1:0] KIND_READ = 2'd0;
  localparam [1:0] KIND_WRITE = 2'd1;
  localparam [1:0] KIND_RESPONSE = 2'd2;
  localparam [1:0] STATUS_OK = 2'd0;
  localparam [1:0] STATUS_ERROR = 2'd1;
  localparam [1:0] STATUS_RETRY = 2'd2;
  localparam [63:0] NODE_ID = 64'h0000_0000_5544_0001;

  // Cross the resets
  // The core side treats the ring as in reset until its synchronizer shows
  // otherwise. The ring side starts with the core out of reset, so the first
  // core access after a ring reset is served; a core that is still in reset
  // shows within two cycles and turns that access into an error response.
  wire core_reset_sampled;
  wire core_hold_in_ring;
  wire core_hold_echo;
  wire core_reset_in_ring;
  wire ring_reset_in_core;
  wire ring_cross_reset;
  wire core_cross_reset;

  ude_sync u_core_reset_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (core_reset),
    .q     (core_reset_sampled)
  );

  // Hold a core reset until the ring side has seen it
  // A core reset of one cycle can pass between two ring edges. The core side
  // holds it on a flop of its own until the ring side's view comes back, and
  // keeps its half of the crossing in reset until that view has gone again,
  // so the halves always leave a core reset from a common reset state. A
  // reset that comes before the view has gone is owed and raised after it.
  reg  core_hold;
  reg  core_hold_owed;
  wire hold_set;
  wire hold_clear;
  assign hold_set = ~core_hold_echo & (core_reset | core_hold_owed);
  assign hold_clear = ~core_reset & core_hold_echo;

  always @(posedge clk) begin
    core_hold <= hold_set | (core_hold & ~hold_clear);
    core_hold_owed <= ~hold_set & (core_hold_owed | (core_reset & ~core_hold));
  end

  ude_sync u_core_hold_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (core_hold),
    .q     (core_hold_in_ring)
  );

  ude_sync u_core_hold_echo (
    .clk   (clk),
    .reset (1'b0),
    .d     (core_hold_in_ring),
    .q     (core_hold_echo)
  );

  ude_sync #(.RESET_VALUE(1'b1)) u_ring_reset_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (ring_reset),
    .q     (ring_reset_in_core)
  );

  assign core_reset_in_ring = core_reset_sampled | core_hold_in_ring;
  assign ring_cross_reset = ring_reset | core_reset_in_ring;
  assign core_cross_reset = core_reset | core_hold | core_hold_owed | core_hold_echo | ring_reset_in_core;

  wire core_enabled_in_ring;

  ude_sync u_enable_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (control_enable),
    .q     (core_enabled_in_ring)
  );

  // Split the incoming flit
  wire [1:0]  in_kind;
  wire [3:0]  in_hops;
  wire [15:0] in_addr;
  wire [63:0] in_data;
  wire        in_request;
  wire        in_for_node;
  assign in_kind = ring_in_data[95:94];
  assign in_hops = ring_in_data[93:90];
  assign in_addr = ring_in_data[79:64];
  assign in_data = ring_in_data[63:0];
  assign in_request = ring_in_valid & ((in_kind == KIND_READ) | (in_kind == KIND_WRITE));
  assign in_for_node = in_request & (in_hops == 4'd0);

  // Held request and its response
  reg         held;
  reg         held_write;
  reg [7:0]   held_tag;
  reg [15:0]  held_addr;
  reg [63:0]  held_data;
  reg [1:0]   held_status;
  reg         response_ready;
  reg         core_wait;
  reg [63:0]  scratch;

  reg         request_toggle;
  reg         ack_delayed;
  wire        ack_sync;
  reg  [1:0]  core_status;
  reg  [63:0] core_rdata;

  wire take;
  wire insert;
  wire in_write;
  wire in_local;
  wire core_answered;
  assign take = in_for_node & ~held;
  assign insert = ~ring_in_valid & response_ready;
  assign in_write = (in_kind == KIND_WRITE);
  assign in_local = (in_addr[15:8] == 8'h00);
  assign core_answered = core_wait & ~core_reset_in_ring & (ack_delayed == request_toggle);

  // Answer the local registers at once
  reg [1:0]  local_status;
  reg [63:0] local_rdata;

  always @(*) begin
    local_status = STATUS_OK;
    local_rdata = in_data;
    case (in_addr)
      16'h0000: begin
        local_status = in_write ? STATUS_ERROR : STATUS_OK;
        local_rdata = in_write ? in_data : NODE_ID;
      end
      16'h0001: begin
        local_status = in_write ? STATUS_ERROR : STATUS_OK;
        local_rdata = in_write ? in_data : {62'd0, core_enabled_in_ring, core_reset_in_ring};
      end
      16'h0002: begin
        local_rdata = in_write ? in_data : scratch;
      end
      default: begin
        local_status = STATUS_ERROR;
      end
    endcase
  end

  // Forward, convert or take the slot
  reg        out_valid_next;
  reg [95:0] out_data_next;

  always @(*) begin
    out_valid_next = ring_in_valid;
    out_data_next = ring_in_data;
    if (in_request & (in_hops != 4'd0)) begin
      out_data_next[93:90] = in_hops - 4'd1;
    end
    if (in_for_node & held) begin
      out_data_next[95:94] = KIND_RESPONSE;
      out_data_next[89:88] = STATUS_RETRY;
    end
    if (take) begin
      out_valid_next = 1'b0;
    end
    if (insert) begin
      out_valid_next = 1'b1;
      out_data_next = {KIND_RESPONSE, 4'd0, held_status, held_tag, held_addr, held_data};
    end
  end

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= out_valid_next;
    end
  end

  always @(posedge ring_clk) begin
    ring_out_data <= out_data_next;
  end

  // Track the held request
  always @(posedge ring_clk) begin
    if (ring_reset) begin
      held <= 1'b0;
      response_ready <= 1'b0;
      core_wait <= 1'b0;
      scratch <= 64'd0;
    end else begin
      if (take) begin
        held <= 1'b1;
        response_ready <= in_local | core_reset_in_ring;
        core_wait <= ~in_local & ~core_reset_in_ring;
      end else if (insert) begin
        held <= 1'b0;
        response_ready <= 1'b0;
      end else if (core_wait & (core_reset_in_ring | core_answered)) begin
        response_ready <= 1'b1;
        core_wait <= 1'b0;
      end
      if (take & in_write & (in_addr == 16'h0002)) begin
        scratch <= in_data;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (take) begin
      held_write <= in_write;
      held_tag <= ring_in_data[87:80];
      held_addr <= in_addr;
    end
    if (take & in_local) begin
      held_status <= local_status;
      held_data <= local_rdata;
    end else if (take) begin
      held_status <= STATUS_ERROR;
      held_data <= in_data;
    end else if (core_answered) begin
      held_status <= core_status;
      if (~held_write & (core_status == STATUS_OK)) begin
        held_data <= core_rdata;
      end
    end
  end

  // Hand core requests over by toggle
  always @(posedge ring_clk) begin
    if (ring_cross_reset) begin
      request_toggle <= 1'b0;
    end else if (take & ~in_local) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Delay the acknowledge one more flop
  // A core reset clears the acknowledge toggle one cycle after the reset
  // itself rises, and the two synchronizers can resolve a ring cycle apart,
  // so the extra flop keeps the false acknowledge behind the reset.
  reg ack_toggle;

  ude_sync u_ack_sync (
    .clk   (ring_clk),
    .reset (ring_cross_reset),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  always @(posedge ring_clk) begin
    if (ring_cross_reset) begin
      ack_delayed <= 1'b0;
    end else begin
      ack_delayed <= ack_sync;
    end
  end

  // Detect a new request
  // The same extra flop as on the ring side keeps a toggle cleared by a
  // ring reset behind that reset.
  wire request_sync;
  reg  request_delayed;
  reg  request_taken;
  reg  live;

  ude_sync u_request_sync (
    .clk   (clk),
    .reset (core_cross_reset),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always @(posedge clk) begin
    if (core_cross_reset) begin
      request_delayed <= 1'b0;
    end else begin
      request_delayed <= request_sync;
    end
  end

  // Dispatch states
  // The dispatcher is reset by the core reset alone, so a unit access that
  // a ring reset interrupts still finishes before the next one starts.
  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_DECODE = 2'd1;
  localparam [1:0] STATE_WAIT = 2'd2;

  reg [1:0] state;

  wire new_request;
  assign new_request = (request_delayed != request_taken);

  wire sel_control;
  wire sel_invalidate;
  wire sel_counter;
  wire sel_ctx;
  wire sel_idx;
  wire sel_mcast;
  assign sel_control = (reg_addr == 16'h0100);
  assign sel_invalidate = (reg_addr == 16'h0101);
  assign sel_counter = (reg_addr[15:4] == 12'h011);
  assign sel_ctx = (reg_addr[15:9] == 7'h08);
  assign sel_idx = (reg_addr[15:9] == 7'h10);
  assign sel_mcast = (reg_addr[15:8] == 8'h30);

  wire unit_done;
  assign unit_done = ctx_reg_done | idx_reg_done | mcast_reg_done | ah_reg_done;

  // Counters
  localparam COUNTERS = 13;

  // Register the events, which come from units across the block
  // Only the bad-packet drop and LENGTH can count two in one cycle.
  reg [14:0] event_bits;

  always @(posedge clk) begin
    if (core_reset) begin
      event_bits <= 15'd0;
    end else begin
      event_bits <= {ev_loopback_skip, ev_fill_discarded, ev_tx_dropped, ev_tx_header,
                     ev_replica_delivered, ev_length_error, ev_drop_no_buffer, ev_drop_qkey,
                     ev_drop_pkey, ev_drop_bad_qp, ev_drop_unknown_group, ev_drop_bad_packet,
                     ev_rx_packet};
    end
  end

  wire [2*COUNTERS-1:0] events;
  assign events = {1'b0, event_bits[14], 1'b0, event_bits[13], 1'b0, event_bits[12], 1'b0, event_bits[11],
                   1'b0, event_bits[10], event_bits[9:8], 1'b0, event_bits[7], 1'b0, event_bits[6],
                   1'b0, event_bits[5], 1'b0, event_bits[4], 1'b0, event_bits[3], event_bits[2:1],
                   1'b0, event_bits[0]};

  wire [32*COUNTERS-1:0] counters;

  genvar c;
  generate
    for (c = 0; c < COUNTERS; c = c + 1) begin : g_counter
      reg  [31:0] count;
      wire [32:0] sum;
      assign sum = {1'b0, count} + {31'd0, events[2*c+1:2*c]};

      // Saturate at all ones
      always @(posedge clk) begin
        if (core_reset) begin
          count <= 32'd0;
        end else if (sum[32]) begin
          count <= 32'hffff_ffff;
        end else begin
          count <= sum[31:0];
        end
      end

      assign counters[32*c+31:32*c] = count;
    end
  endgenerate

  wire [31:0] counter_value;
  assign counter_value = (reg_addr[3:0] < COUNTERS) ? counters[32*reg_addr[3:0] +: 32] : 32'd0;

  // Take, decode and answer
  reg ack_toggle_next;

  always @(posedge clk) begin
    if (core_reset) begin
      state <= STATE_IDLE;
      control_enable <= 1'b0;
      ctx_reg_valid <= 1'b0;
      idx_reg_valid <= 1'b0;
      mcast_reg_valid <= 1'b0;
      ah_reg_valid <= 1'b0;
    end else begin
      ctx_reg_valid <= 1'b0;
      idx_reg_valid <= 1'b0;
      mcast_reg_valid <= 1'b0;
      ah_reg_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (new_request & ~core_cross_reset) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (sel_ctx | sel_idx | sel_mcast | (sel_invalidate & reg_write)) begin
            state <= STATE_WAIT;
          end else begin
            state <= STATE_IDLE;
          end
          if (sel_control & reg_write) begin
            control_enable <= reg_wdata[0];
          end
          ctx_reg_valid <= sel_ctx;
          idx_reg_valid <= sel_idx;
          mcast_reg_valid <= sel_mcast;
          ah_reg_valid <= sel_invalidate & reg_write;
        end
        default: begin
          if (unit_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Latch the request from the ring side
  // The ring side holds these fields from the toggle until the answer.
  always @(posedge clk) begin
    if ((state == STATE_IDLE) & new_request & ~core_cross_reset) begin
      reg_write <= held_write;
      reg_addr <= held_addr;
      reg_wdata <= held_data;
    end
  end

  // Build the answer
  always @(posedge clk) begin
    if (state == STATE_DECODE) begin
      core_rdata <= 64'd0;
      core_status <= STATUS_OK;
      if (sel_control) begin
        core_rdata <= {63'd0, control_enable};
      end else if (sel_counter & ~reg_write) begin
        core_rdata <= {32'd0, counter_value};
      end else if (~(sel_invalidate | sel_ctx | sel_idx | sel_mcast)) begin
        core_status <= STATUS_ERROR;
      end
    end else if ((state == STATE_WAIT) & unit_done) begin
      core_status <= STATUS_OK;
      if (ctx_reg_done) begin
        core_rdata <= ctx_reg_rdata;
      end else if (idx_reg_done) begin
        core_rdata <= idx_reg_rdata;
      end else if (mcast_reg_done) begin
        core_rdata <= mcast_reg_rdata;
      end else begin
        core_rdata <= 64'd0;
      end
    end
  end

  always @(*) begin
    ack_toggle_next = ack_toggle;
    if (live & (state == STATE_DECODE) & ~(sel_ctx | sel_idx | sel_mcast | (sel_invalidate & reg_write))) begin
      ack_toggle_next = ~ack_toggle;
    end
    if (live & (state == STATE_WAIT) & unit_done) begin
      ack_toggle_next = ~ack_toggle;
    end
  end

  always @(posedge clk) begin
    if (core_cross_reset) begin
      request_taken <= 1'b0;
      live <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      ack_toggle <= ack_toggle_next;
      if ((state == STATE_IDLE) & new_request) begin
        request_taken <= request_delayed;
        live <= 1'b1;
      end else if (ack_toggle_next != ack_toggle) begin
        live <= 1'b0;
      end
    end
  end

endmodule
