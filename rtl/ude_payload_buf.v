// Payload buffers

module ude_payload_buf (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         pw_valid,
  input  wire         pw_slot,
  input  wire [6:0]   pw_beat,
  input  wire [255:0] pw_data,

  input  wire         rd_valid,
  input  wire         rd_slot,
  input  wire [6:0]   rd_beat,
  output reg  [255:0] rd_data,

  input  wire         alloc_valid,
  input  wire         alloc_slot,
  input  wire         end_valid,
  input  wire         end_slot,
  input  wire         end_error,
  input  wire [12:0]  end_received,
  input  wire         issue_valid,
  input  wire         issue_slot,
  input  wire         list_done_valid,
  input  wire         list_done_slot,
  input  wire         skip_valid,
  input  wire         skip_slot,
  input  wire         nobuf_valid,
  input  wire         nobuf_slot,
  input  wire         fetch_done_valid,
  input  wire         fetch_done_slot,

  output wire [1:0]   buf_free,
  output reg  [15:0]  slot_count,
  output reg  [1:0]   slot_done,
  output reg  [1:0]   slot_error,
  output reg  [25:0]  slot_received
);

  // Replicas issued and not yet finished, at most one per replica context
  localparam PENDING_WIDTH = 4;

  // Macro index, buffer then beat parity
  wire [1:0] read_macro;
  wire [1:0] write_macro;
  assign read_macro = {rd_slot, rd_beat[0]};
  assign write_macro = {pw_slot, pw_beat[0]};

  // Hold one RX write
  // A read has the macro to itself. An RX write to the macro being read waits
  // one cycle here. The next read goes to the other macro of that buffer or to
  // the other buffer, so the held write always goes out in the next cycle.
  reg         held_valid;
  reg         held_slot;
  reg [6:0]   held_beat;
  reg [255:0] held_data;

  wire [1:0] held_macro;
  wire       new_blocked;
  wire       new_go;
  assign held_macro = {held_slot, held_beat[0]};
  assign new_blocked = rd_valid & (read_macro == write_macro);
  assign new_go = pw_valid & ~new_blocked;

  always @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= pw_valid & new_blocked;
    end
  end

  always @(posedge clk) begin
    if (pw_valid & new_blocked) begin
      held_slot <= pw_slot;
      held_beat <= pw_beat;
      held_data <= pw_data;
    end
  end

  // Drive the four macros
  wire [3:0]    macro_ce;
  wire [3:0]    macro_we;
  wire [23:0]   macro_addr;
  wire [1023:0] macro_wdata;
  wire [1023:0] macro_rdata;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_macro
      wire write_held;
      wire write_new;
      wire read_here;
      assign write_held = held_valid & (held_macro == m);
      assign write_new = new_go & (write_macro == m);
      assign read_here = rd_valid & (read_macro == m) & ~write_held;
      assign macro_ce[m] = write_held | write_new | read_here;
      assign macro_we[m] = write_held | write_new;
      assign macro_addr[m * 6 +: 6] = write_held ? held_beat[6:1] : (write_new ? pw_beat[6:1] : rd_beat[6:1]);
      assign macro_wdata[m * 256 +: 256] = write_held ? held_data : pw_data;
    end
  endgenerate

  ude_ram_64x256 u_pbuf0_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[0]),
    .we      (macro_we[0]),
    .addr    (macro_addr[5:0]),
    .wdata   (macro_wdata[255:0]),
    .rdata   (macro_rdata[255:0])
  );

  ude_ram_64x256 u_pbuf0_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[1]),
    .we      (macro_we[1]),
    .addr    (macro_addr[11:6]),
    .wdata   (macro_wdata[511:256]),
    .rdata   (macro_rdata[511:256])
  );

  ude_ram_64x256 u_pbuf1_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[2]),
    .we      (macro_we[2]),
    .addr    (macro_addr[17:12]),
    .wdata   (macro_wdata[767:512]),
    .rdata   (macro_rdata[767:512])
  );

  ude_ram_64x256 u_pbuf1_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[3]),
    .we      (macro_we[3]),
    .addr    (macro_addr[23:18]),
    .wdata   (macro_wdata[1023:768]),
    .rdata   (macro_rdata[1023:768])
  );

  // Register the read data
  reg [1:0] read_macro_q;

  always @(posedge clk) begin
    read_macro_q <= read_macro;
  end

  always @(posedge clk) begin
    case (read_macro_q)
      2'd0: rd_data <= macro_rdata[255:0];
      2'd1: rd_data <= macro_rdata[511:256];
      2'd2: rd_data <= macro_rdata[767:512];
      default: rd_data <= macro_rdata[1023:768];
    endcase
  end

  // Count the beats written
  wire [1:0] held_writes;
  wire [1:0] new_writes;
  assign held_writes[0] = held_valid & ~held_slot;
  assign held_writes[1] = held_valid & held_slot;
  assign new_writes[0] = new_go & ~pw_slot;
  assign new_writes[1] = new_go & pw_slot;

  integer s;

  always @(posedge clk) begin
    if (reset) begin
      slot_count <= 16'd0;
    end else begin
      for (s = 0; s < 2; s = s + 1) begin
        if (alloc_valid & (alloc_slot == s[0])) begin
          slot_count[s * 8 +: 8] <= 8'd0;
        end else if (new_writes[s]) begin
          slot_count[s * 8 +: 8] <= {1'b0, pw_beat} + 8'd1;
        end else if (held_writes[s]) begin
          slot_count[s * 8 +: 8] <= {1'b0, held_beat} + 8'd1;
        end
      end
    end
  end

  // Apply the length verdict with the last write
  // The verdict arrives with the packet's last payload write. If that write
  // waits a cycle, the done flag waits with it, so that a reader never sees
  // the packet done before its last beat is in.
  reg end_held;
  reg end_held_slot;

  wire end_blocked;
  wire end_apply;
  wire end_apply_slot;
  assign end_blocked = end_valid & pw_valid & new_blocked & (pw_slot == end_slot);
  assign end_apply = end_held | (end_valid & ~end_blocked);
  assign end_apply_slot = end_held ? end_held_slot : end_slot;

  always @(posedge clk) begin
    if (reset) begin
      end_held <= 1'b0;
    end else begin
      end_held <= end_blocked;
    end
  end

  always @(posedge clk) begin
    end_held_slot <= end_slot;
  end

  // Track each buffer
  // A buffer shows free in the cycle its last user's finish event arrives,
  // one cycle ahead of its busy flag, to keep short packets at full rate.
  reg [1:0]                 busy;
  reg [1:0]                 list_done;
  reg [2*PENDING_WIDTH-1:0] pending;

  wire [1:0]               finished;
  wire [2*PENDING_WIDTH-1:0] leaving;
  wire [2*PENDING_WIDTH-1:0] pending_next;

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_slot
      assign leaving[b * PENDING_WIDTH +: PENDING_WIDTH] = {{(PENDING_WIDTH - 1){1'b0}}, skip_valid & (skip_slot == b)}
        + {{(PENDING_WIDTH - 1){1'b0}}, nobuf_valid & (nobuf_slot == b)}
        + {{(PENDING_WIDTH - 1){1'b0}}, fetch_done_valid & (fetch_done_slot == b)};
      assign pending_next[b * PENDING_WIDTH +: PENDING_WIDTH] = pending[b * PENDING_WIDTH +: PENDING_WIDTH]
        + {{(PENDING_WIDTH - 1){1'b0}}, issue_valid & (issue_slot == b)}
        - leaving[b * PENDING_WIDTH +: PENDING_WIDTH];
      assign finished[b] = slot_done[b] & list_done[b] & (pending[b * PENDING_WIDTH +: PENDING_WIDTH] == leaving[b * PENDING_WIDTH +: PENDING_WIDTH]);
    end
  endgenerate

  assign buf_free = ~busy | finished;

  always @(posedge clk) begin
    if (reset) begin
      busy <= 2'b00;
      list_done <= 2'b00;
      slot_done <= 2'b00;
      pending <= {2 * PENDING_WIDTH{1'b0}};
    end else begin
      for (s = 0; s < 2; s = s + 1) begin
        if (alloc_valid & (alloc_slot == s[0])) begin
          busy[s] <= 1'b1;
          list_done[s] <= 1'b0;
          slot_done[s] <= 1'b0;
        end else begin
          if (finished[s]) begin
            busy[s] <= 1'b0;
          end
          if (list_done_valid & (list_done_slot == s[0])) begin
            list_done[s] <= 1'b1;
          end
          if (end_apply & (end_apply_slot == s[0])) begin
            slot_done[s] <= 1'b1;
          end
        end
        pending[s * PENDING_WIDTH +: PENDING_WIDTH] <= pending_next[s * PENDING_WIDTH +: PENDING_WIDTH];
      end
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < 2; s = s + 1) begin
      if (end_valid & (end_slot == s[0])) begin
        slot_error[s] <= end_error;
        slot_received[s * 13 +: 13] <= end_received;
      end
    end
  end

endmodule
