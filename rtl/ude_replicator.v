// Replica issue

module ude_replicator #(
  parameter REPLICA_CONTEXTS = 10
) (
  input  wire         clk,
  input  wire         reset,

  input  wire         desc_valid,
  input  wire         desc_slot,
  input  wire         desc_early_mcast,
  input  wire [7:0]   desc_early_qp,
  input  wire [1:0]   desc_checked,
  input  wire [1:0]   desc_bad,
  input  wire [1:0]   desc_mcast,
  input  wire [47:0]  desc_dest_qpn,
  input  wire [63:0]  desc_group,
  input  wire [1:0]   slot_done,
  input  wire [1:0]   slot_error,
  input  wire         end_slot,
  input  wire         end_counted_error,

  output reg          lookup_valid,
  output reg  [31:0]  lookup_group,
  input  wire         lookup_done,
  input  wire         lookup_hit,
  input  wire [4:0]   lookup_count,
  input  wire [127:0] lookup_slots,

  output wire         issue_valid,
  output wire         issue_slot,
  output wire [7:0]   issue_qp,
  output wire         issue_mcast,
  input  wire         issue_ready,

  input  wire         skip_valid,
  input  wire         nobuf_valid,
  input  wire         context_release,

  output reg          issue_event_valid,
  output reg          issue_event_slot,
  output reg          list_done_valid,
  output reg          list_done_slot,

  output reg          ev_drop_unknown_group,
  output reg  [1:0]   ev_length_error
);

  localparam IDLE = 2'd0;
  localparam LOOKUP = 2'd1;
  localparam LIST = 2'd2;

  reg [1:0] state;
  reg       slot;
  reg [1:0] pending;
  reg [3:0] list_index;
  reg [3:0] list_last;
  reg [3:0] free_contexts;

  // Current packet
  // In the cycle a packet is announced its fields come from the header
  // registers, because the descriptor loads one cycle later.
  wire        announced;
  wire        packet_pending;
  wire        packet_mcast;
  wire        packet_checked;
  wire        packet_bad;
  wire        packet_abort;
  wire [7:0]  unicast_qp;
  wire [31:0] packet_group;
  wire [7:0]  slot_qp;
  assign announced = desc_valid & (desc_slot == slot);
  assign packet_pending = pending[slot] | announced;
  assign packet_mcast = announced ? desc_early_mcast : desc_mcast[slot];
  assign packet_checked = ~announced & desc_checked[slot];
  assign packet_bad = packet_checked & desc_bad[slot];
  assign packet_abort = ~announced & slot_done[slot] & slot_error[slot];
  assign unicast_qp = announced ? desc_early_qp : (slot ? desc_dest_qpn[31:24] : desc_dest_qpn[7:0]);
  assign packet_group = slot ? desc_group[63:32] : desc_group[31:0];
  assign slot_qp = lookup_slots[list_index * 8 +: 8];

  // Decide this cycle
  // A unicast replica is issued before the second header check finishes. If
  // the packet turns out bad, the key check drops the replica without a claim.
  wire can_issue;
  wire idle_unicast;
  wire idle_mcast;
  wire issue_unicast;
  wire issue_listed;
  wire start_lookup;
  wire finish_idle;
  wire finish_lookup;
  wire finish_list;
  wire finish;
  assign can_issue = (free_contexts != 4'd0) & issue_ready;
  assign idle_unicast = (state == IDLE) & packet_pending & ~packet_mcast;
  assign idle_mcast = (state == IDLE) & packet_pending & packet_mcast & packet_checked;
  assign issue_unicast = idle_unicast & ~packet_bad & ~packet_abort & can_issue;
  assign issue_listed = (state == LIST) & ~packet_abort & can_issue;
  assign start_lookup = idle_mcast & ~packet_bad;
  assign finish_idle = (idle_unicast & (packet_bad | packet_abort | can_issue)) | (idle_mcast & packet_bad);
  assign finish_lookup = (state == LOOKUP) & lookup_done & ~lookup_hit;
  assign finish_list = (state == LIST) & (packet_abort | (can_issue & (list_index == list_last)));
  assign finish = finish_idle | finish_lookup | finish_list;

  assign issue_valid = issue_unicast | issue_listed;
  assign issue_slot = slot;
  assign issue_qp = (state == LIST) ? slot_qp : unicast_qp;
  assign issue_mcast = (state == LIST);

  // Walk the packets
  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      slot <= 1'b0;
      pending <= 2'b00;
      list_index <= 4'd0;
      list_last <= 4'd0;
    end else begin
      if (desc_valid) begin
        pending[desc_slot] <= 1'b1;
      end
      if (finish) begin
        pending[slot] <= 1'b0;
        slot <= ~slot;
        state <= IDLE;
      end else if (start_lookup) begin
        state <= LOOKUP;
      end else if ((state == LOOKUP) & lookup_done) begin
        state <= LIST;
        list_index <= 4'd0;
        list_last <= lookup_count[3:0] - 4'd1;
      end else if (issue_listed) begin
        list_index <= list_index + 4'd1;
      end
    end
  end

  // Look up the group
  always @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= start_lookup;
    end
  end

  always @(posedge clk) begin
    if (start_lookup) begin
      lookup_group <= packet_group;
    end
  end

  // Reserve replica contexts
  // A context is taken at issue and comes back on a skip, on a failed claim
  // or when the writer has sent the replica's completion.
  wire [3:0] returned;
  wire [3:0] free_base;
  assign returned = {3'd0, skip_valid} + {3'd0, nobuf_valid} + {3'd0, context_release};
  assign free_base = free_contexts + returned;

  always @(posedge clk) begin
    if (reset) begin
      free_contexts <= REPLICA_CONTEXTS[3:0];
    end else if (issue_valid) begin
      free_contexts <= free_base - 4'd1;
    end else begin
      free_contexts <= free_base;
    end
  end

  // Count length errors
  // A multicast packet is counted under LENGTH only once its group is found,
  // so its count waits for both the verdict and the lookup, whichever comes
  // last. A verdict and another packet's lookup can end in one cycle.
  reg  [1:0] length_wrong;
  reg  [1:0] group_found;
  wire       lookup_found;
  wire       count_at_verdict;
  wire       count_at_lookup;
  assign lookup_found = (state == LOOKUP) & lookup_done & lookup_hit;
  assign count_at_verdict = end_counted_error & (~desc_mcast[end_slot] | group_found[end_slot] | (lookup_found & (slot == end_slot)));
  assign count_at_lookup = lookup_found & length_wrong[slot];

  always @(posedge clk) begin
    if (reset) begin
      length_wrong <= 2'b00;
      group_found <= 2'b00;
    end else begin
      if (desc_valid) begin
        length_wrong[desc_slot] <= 1'b0;
        group_found[desc_slot] <= 1'b0;
      end
      if (end_counted_error) begin
        length_wrong[end_slot] <= 1'b1;
      end
      if (lookup_found) begin
        group_found[slot] <= 1'b1;
      end
    end
  end

  // Report to the buffers
  always @(posedge clk) begin
    if (reset) begin
      issue_event_valid <= 1'b0;
      list_done_valid <= 1'b0;
      ev_drop_unknown_group <= 1'b0;
      ev_length_error <= 2'd0;
    end else begin
      issue_event_valid <= issue_valid;
      list_done_valid <= finish;
      ev_drop_unknown_group <= finish_lookup;
      ev_length_error <= {1'b0, count_at_verdict} + {1'b0, count_at_lookup};
    end
  end

  always @(posedge clk) begin
    issue_event_slot <= slot;
    list_done_slot <= slot;
  end

endmodule
