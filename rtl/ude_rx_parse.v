// RX stream parse

module ude_rx_parse (
  input  wire         clk,
  input  wire         reset,

  input  wire         rx_tvalid,
  output wire         rx_tready,
  input  wire [255:0] rx_tdata,
  input  wire [31:0]  rx_tkeep,
  input  wire         rx_tlast,
  input  wire [2:0]   rx_tuser,

  input  wire [1:0]   buf_free,
  output reg          alloc_valid,
  output reg          alloc_slot,

  output reg          pw_valid,
  output reg          pw_slot,
  output reg  [6:0]   pw_beat,
  output reg  [255:0] pw_data,

  output reg          end_valid,
  output reg          end_slot,
  output reg          end_error,
  output reg  [12:0]  end_received,
  output reg          end_counted_error,

  output wire         desc_valid,
  output wire         desc_slot,
  output wire         desc_early_mcast,
  output wire [7:0]   desc_early_qp,
  output reg  [1:0]   desc_checked,
  output reg  [1:0]   desc_bad,
  output reg  [1:0]   desc_mcast,
  output reg  [47:0]  desc_dest_qpn,
  output reg  [63:0]  desc_group,
  output reg  [31:0]  desc_pkey,
  output reg  [63:0]  desc_qkey,
  output reg  [47:0]  desc_src_qpn,
  output reg  [1:0]   desc_se,
  output reg  [1:0]   desc_loopback,
  output reg  [25:0]  desc_len,
  output reg  [15:0]  desc_beats,
  output reg  [319:0] desc_grh,

  output reg          ev_rx_packet,
  output reg  [1:0]   ev_drop_bad_packet
);

  // Input slice
  // rx_tready comes from a flop, so a skid entry catches the beat that is
  // already on the wires when the parser stops.
  reg         ready_q;
  reg         main_valid;
  reg [255:0] main_data;
  reg [31:0]  main_keep;
  reg         main_last;
  reg [2:0]   main_user;
  reg         skid_valid;
  reg [255:0] skid_data;
  reg [31:0]  skid_keep;
  reg         skid_last;
  reg [2:0]   skid_user;

  wire accept;
  wire take;
  wire main_free;
  wire skid_next;
  assign accept = rx_tvalid & rx_tready;
  assign main_free = ~main_valid | take;
  assign skid_next = skid_valid ? ~main_free : (accept & ~main_free);

  // Gate ready with reset
  // The ready flop still holds its old value in the first cycle of a reset.
  assign rx_tready = ready_q & ~reset;

  always @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= ~skid_next;
      skid_valid <= skid_next;
      if (main_free) begin
        main_valid <= skid_valid | accept;
      end
    end
  end

  always @(posedge clk) begin
    if (main_free) begin
      main_data <= skid_valid ? skid_data : rx_tdata;
      main_keep <= skid_valid ? skid_keep : rx_tkeep;
      main_last <= skid_valid ? skid_last : rx_tlast;
      main_user <= skid_valid ? skid_user : rx_tuser;
    end
    if (~skid_valid) begin
      skid_data <= rx_tdata;
      skid_keep <= rx_tkeep;
      skid_last <= rx_tlast;
      skid_user <= rx_tuser;
    end
  end

  // Packet position
  reg       in_packet;
  reg [7:0] beat_index;
  reg       has_slot;
  reg       cur_slot;
  reg       alloc_ptr;

  wire       sop;
  wire       need_slot;
  wire       slot_ok;
  wire       go_start;
  wire       go_body;
  wire       go_header;
  wire       go_payload;
  wire       abort_old;
  wire [7:0] beat_next;
  wire [7:0] payload_beat;
  wire       payload_in_range;
  assign sop = main_user[2];
  assign need_slot = in_packet & ~sop & (beat_index == 8'd1);
  assign slot_ok = alloc_ptr ? buf_free[1] : buf_free[0];
  assign take = main_valid & ~(need_slot & ~slot_ok);

  // Only the header beat can stall, so the other beats go on main_valid alone
  // and keep the buffer handshake off their paths.
  assign go_start = main_valid & sop;
  assign go_body = main_valid & ~sop & in_packet & ~(need_slot & ~slot_ok);
  assign go_header = main_valid & need_slot & slot_ok;
  assign go_payload = main_valid & ~sop & in_packet & ~(beat_index[7:1] == 7'd0);
  assign abort_old = go_start & in_packet;
  assign beat_next = (beat_index == 8'hFF) ? beat_index : beat_index + 8'd1;
  assign payload_beat = beat_index - 8'd2;
  assign payload_in_range = ~payload_beat[7];

  // Last byte of the beat
  wire [31:0] keep_edge;
  wire [4:0]  keep_last;
  assign keep_edge = main_keep & ~{1'b0, main_keep[31:1]};
  assign keep_last[0] = |(keep_edge & 32'hAAAA_AAAA);
  assign keep_last[1] = |(keep_edge & 32'hCCCC_CCCC);
  assign keep_last[2] = |(keep_edge & 32'hF0F0_F0F0);
  assign keep_last[3] = |(keep_edge & 32'hFF00_FF00);
  assign keep_last[4] = |(keep_edge & 32'hFFFF_0000);

  // Track the packet
  always @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      beat_index <= 8'd0;
      has_slot <= 1'b0;
      cur_slot <= 1'b0;
      alloc_ptr <= 1'b0;
    end else begin
      if (go_start) begin
        in_packet <= ~main_last;
        beat_index <= 8'd1;
        has_slot <= 1'b0;
      end else if (go_body) begin
        in_packet <= ~main_last;
        beat_index <= beat_next;
      end
      if (go_header) begin
        has_slot <= 1'b1;
        cur_slot <= alloc_ptr;
        alloc_ptr <= ~alloc_ptr;
      end
    end
  end

  // Take a buffer at the header beat
  always @(posedge clk) begin
    if (reset) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= go_header;
    end
  end

  always @(posedge clk) begin
    if (go_header) begin
      alloc_slot <= alloc_ptr;
    end
  end

  // Realign the payload
  // Payload beat k joins bytes 30 and 31 of stream beat k+1 with bytes 0 to 29
  // of beat k+2. A tail write after a last beat with more than 30 bytes, or
  // after an aborted packet, uses the carried bytes and ignores the rest.
  reg [15:0] carry;
  reg        tail_pending;
  reg        tail_slot;
  reg [6:0]  tail_beat;

  wire tail_after_last;
  wire tail_on_abort;
  wire [7:0] abort_tail_beat;
  wire body_write;
  assign tail_after_last = go_body & main_last & main_keep[30] & (beat_index <= 8'd128);
  assign abort_tail_beat = beat_index - 8'd2;
  assign tail_on_abort = abort_old & has_slot & ~abort_tail_beat[7];
  assign body_write = go_payload & payload_in_range;

  // Carry the last two bytes of every beat in the slice. Only the header beat
  // can wait in the slice, and it starts no payload beat.
  always @(posedge clk) begin
    if (main_valid) begin
      carry <= main_data[255:240];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      tail_pending <= 1'b0;
      pw_valid <= 1'b0;
    end else begin
      tail_pending <= tail_after_last;
      pw_valid <= body_write | tail_on_abort | tail_pending;
    end
  end

  always @(posedge clk) begin
    if (main_valid & main_last) begin
      tail_slot <= need_slot ? alloc_ptr : cur_slot;
      tail_beat <= beat_index[6:0] - 7'd1;
    end
    pw_data <= {main_data[239:0], carry};
    if (tail_pending) begin
      pw_slot <= tail_slot;
      pw_beat <= tail_beat;
    end else if (tail_on_abort) begin
      pw_slot <= cur_slot;
      pw_beat <= abort_tail_beat[6:0];
    end else begin
      pw_slot <= cur_slot;
      pw_beat <= payload_beat[6:0];
    end
  end

  // Capture the header
  reg [159:0] head0;
  reg         head0_error;
  reg         head0_loopback;
  reg [15:0]  head1_dest_ip;
  reg [31:0]  head1_udp;
  reg [31:0]  head1_bth;
  reg [23:0]  head1_dest_qpn;
  reg [31:0]  head1_qkey;
  reg [23:0]  head1_src_qpn;
  reg         head1_short;
  reg         head1_slot;
  reg         head_valid;

  always @(posedge clk) begin
    if (go_start) begin
      head0 <= main_data[255:96];
      head0_error <= main_user[0];
      head0_loopback <= main_user[1];
    end
    if (go_header) begin
      head1_dest_ip <= main_data[15:0];
      head1_udp <= main_data[63:32];
      head1_bth <= main_data[111:80];
      head1_dest_qpn <= main_data[143:120];
      head1_qkey <= main_data[207:176];
      head1_src_qpn <= main_data[239:216];
      head1_short <= main_last & ~main_keep[29];
      head1_slot <= alloc_ptr;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= go_header;
    end
  end

  // Header fields
  wire [15:0]  ethertype;
  wire [7:0]   version_ihl;
  wire [15:0]  ip_total;
  wire [7:0]   protocol;
  wire [31:0]  dest_ip;
  wire [15:0]  udp_port;
  wire [15:0]  udp_length;
  wire [7:0]   opcode;
  wire [7:0]   bth_flags;
  wire [15:0]  pkey;
  wire [23:0]  dest_qpn;
  wire [31:0]  qkey;
  wire [23:0]  src_qpn;
  wire [159:0] ip_header;
  assign ethertype = {head0[7:0], head0[15:8]};
  assign version_ihl = head0[23:16];
  assign ip_total = {head0[39:32], head0[47:40]};
  assign protocol = head0[95:88];
  assign dest_ip = {head0[151:144], head0[159:152], head1_dest_ip[7:0], head1_dest_ip[15:8]};
  assign udp_port = {head1_udp[7:0], head1_udp[15:8]};
  assign udp_length = {head1_udp[23:16], head1_udp[31:24]};
  assign opcode = head1_bth[7:0];
  assign bth_flags = head1_bth[15:8];
  assign pkey = {head1_bth[23:16], head1_bth[31:24]};
  assign dest_qpn = {head1_dest_qpn[7:0], head1_dest_qpn[15:8], head1_dest_qpn[23:16]};
  assign qkey = {head1_qkey[7:0], head1_qkey[15:8], head1_qkey[23:16], head1_qkey[31:24]};
  assign src_qpn = {head1_src_qpn[7:0], head1_src_qpn[15:8], head1_src_qpn[23:16]};
  assign ip_header = {head1_dest_ip, head0[159:16]};

  // Check the header, first stage
  reg        check_valid;
  reg        check_slot;
  reg        check_format_ok;
  reg        check_lengths_agree;
  reg        check_error;
  reg [16:0] check_len;
  reg [12:0] check_stream_last;

  wire [16:0] ip_payload;
  wire [16:0] len_raw;
  wire [16:0] stream_last;
  wire        format_ok;
  assign ip_payload = {1'b0, udp_length} + 17'd20;
  assign len_raw = {1'b0, udp_length} - 17'd32 - {15'd0, bth_flags[5:4]};
  assign stream_last = {1'b0, ip_total} + 17'd9;
  assign format_ok = (ethertype == 16'h0800) & (version_ihl == 8'h45) & (protocol == 8'd17) & (udp_port == 16'd4791) & (opcode == 8'h64) & (bth_flags[3:0] == 4'd0);

  always @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= head_valid;
    end
  end

  always @(posedge clk) begin
    if (head_valid) begin
      check_slot <= head1_slot;
      check_format_ok <= format_ok;
      check_lengths_agree <= ip_payload == {1'b0, ip_total};
      check_error <= head0_error | head1_short;
      check_len <= len_raw;
      check_stream_last <= stream_last[12:0];
    end
  end

  // Announce the packet
  // The replicator sees the packet as soon as the header is captured, with
  // the two fields it needs to start. The rest follows one cycle later.
  assign desc_valid = head_valid;
  assign desc_slot = head1_slot;
  assign desc_early_mcast = (dest_ip[31:28] == 4'hE) & (dest_qpn == 24'hFF_FFFF);
  assign desc_early_qp = dest_qpn[7:0];

  // Load the raw descriptor fields
  always @(posedge clk) begin
    if (head_valid) begin
      desc_mcast[head1_slot] <= desc_early_mcast;
      desc_se[head1_slot] <= bth_flags[7];
      desc_loopback[head1_slot] <= head0_loopback;
    end
    if (head_valid & ~head1_slot) begin
      desc_dest_qpn[23:0] <= dest_qpn;
      desc_group[31:0] <= dest_ip;
      desc_pkey[15:0] <= pkey;
      desc_qkey[31:0] <= qkey;
      desc_src_qpn[23:0] <= src_qpn;
      desc_grh[159:0] <= ip_header;
    end
    if (head_valid & head1_slot) begin
      desc_dest_qpn[47:24] <= dest_qpn;
      desc_group[63:32] <= dest_ip;
      desc_pkey[31:16] <= pkey;
      desc_qkey[63:32] <= qkey;
      desc_src_qpn[47:24] <= src_qpn;
      desc_grh[319:160] <= ip_header;
    end
  end

  // Check the header, second stage
  reg [7:0] expect_beat_0;
  reg [7:0] expect_beat_1;
  reg [4:0] expect_byte_0;
  reg [4:0] expect_byte_1;

  wire        packet_bad;
  wire [12:0] len;
  wire [7:0]  beats;
  assign len = check_len[12:0];
  assign packet_bad = ~check_format_ok | ~check_lengths_agree | check_error | check_len[16] | (check_len[15:0] > 16'd4096);
  assign beats = len[12:5] + {7'd0, |len[4:0]};

  always @(posedge clk) begin
    if (reset) begin
      desc_checked <= 2'b00;
    end else begin
      if (go_header) begin
        desc_checked[alloc_ptr] <= 1'b0;
      end
      if (check_valid) begin
        desc_checked[check_slot] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (check_valid) begin
      desc_bad[check_slot] <= packet_bad;
      if (check_slot) begin
        desc_len[25:13] <= len;
        desc_beats[15:8] <= beats;
      end else begin
        desc_len[12:0] <= len;
        desc_beats[7:0] <= beats;
      end
      if (check_slot) begin
        expect_beat_1 <= check_stream_last[12:5];
        expect_byte_1 <= check_stream_last[4:0];
      end else begin
        expect_beat_0 <= check_stream_last[12:5];
        expect_byte_0 <= check_stream_last[4:0];
      end
    end
  end

  // Find the end of each packet
  // The verdict goes out with the packet's last payload write when the header
  // checks are done. A packet that ends before that gets its verdict later.
  reg [12:0] tail_end;
  reg [1:0]  end_seen;
  reg [1:0]  end_abort;
  reg [12:0] end_point_0;
  reg [12:0] end_point_1;

  wire        end_now;
  wire        end_late;
  wire        end_now_slot;
  wire        end_mark;
  wire        end_mark_slot;
  wire        mark_abort;
  wire        mark_known;
  wire        mark_fast;
  wire [7:0]  abort_beat;
  wire [12:0] mark_end;
  assign end_now = go_body & main_last;
  assign end_late = main_valid & ~sop & in_packet & ~need_slot & main_last;
  assign end_now_slot = need_slot ? alloc_ptr : cur_slot;
  assign end_mark = (end_now & ~tail_after_last) | tail_pending | (abort_old & has_slot);
  assign end_mark_slot = tail_pending ? tail_slot : end_now_slot;
  assign mark_abort = sop & ~tail_pending;
  assign abort_beat = beat_index - 8'd1;
  assign mark_end = tail_pending ? tail_end : (sop ? {abort_beat, 5'd31} : {beat_index, keep_last});
  assign mark_known = desc_checked[end_mark_slot] & ~go_header;
  assign mark_fast = ((end_late & ~(main_keep[30] & (beat_index <= 8'd128))) | tail_pending | (abort_old & has_slot)) & desc_checked[end_mark_slot];

  // Count the payload bytes received
  // A stream whose last byte is e holds e - 61 payload bytes. The beat part
  // of the subtraction comes from registers to keep it off the keep decode.
  reg [12:0] tail_received;

  wire [7:0]  beat_less_2;
  wire [5:0]  last_plus_3;
  wire [12:0] live_received;
  wire [12:0] mark_received;
  assign beat_less_2 = beat_index - 8'd2;
  assign last_plus_3 = {1'b0, keep_last} + 6'd3;
  assign live_received = {last_plus_3[5] ? abort_beat : beat_less_2, last_plus_3[4:0]};
  assign mark_received = tail_pending ? tail_received : (sop ? {beat_less_2, 5'd2} : live_received);

  always @(posedge clk) begin
    if (main_valid & main_last) begin
      tail_end <= {beat_index, keep_last};
      tail_received <= live_received;
    end
  end

  // Hold an early end
  wire fire_0;
  wire fire_1;
  wire fire_slot;
  assign fire_0 = end_seen[0] & desc_checked[0] & ~mark_fast;
  assign fire_1 = end_seen[1] & desc_checked[1] & ~mark_fast & ~fire_0;
  assign fire_slot = ~(end_seen[0] & desc_checked[0]);

  always @(posedge clk) begin
    if (reset) begin
      end_seen <= 2'b00;
    end else begin
      if (fire_0) begin
        end_seen[0] <= 1'b0;
      end
      if (fire_1) begin
        end_seen[1] <= 1'b0;
      end
      if (end_mark & ~mark_known) begin
        end_seen[end_mark_slot] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (end_mark & ~mark_known) begin
      end_abort[end_mark_slot] <= mark_abort;
      if (end_mark_slot) begin
        end_point_1 <= mark_end;
      end else begin
        end_point_0 <= mark_end;
      end
    end
  end

  // Judge the stream length
  wire        fire_abort;
  wire [12:0] fire_end;
  wire [12:0] mark_expect;
  wire [12:0] fire_expect;
  wire        mark_wrong;
  wire        fire_wrong;
  wire [12:0] fire_received;
  wire        verdict_slot;
  wire        length_wrong;
  wire [12:0] received;
  assign fire_abort = end_abort[fire_slot];
  assign fire_end = fire_slot ? end_point_1 : end_point_0;
  assign mark_expect = end_mark_slot ? {expect_beat_1, expect_byte_1} : {expect_beat_0, expect_byte_0};
  assign fire_expect = fire_slot ? {expect_beat_1, expect_byte_1} : {expect_beat_0, expect_byte_0};
  assign mark_wrong = mark_abort | (mark_end != mark_expect);
  assign fire_wrong = fire_abort | (fire_end != fire_expect);
  assign fire_received = (fire_end < 13'd61) ? 13'd0 : fire_end - 13'd61;
  assign verdict_slot = mark_fast ? end_mark_slot : fire_slot;
  assign length_wrong = mark_fast ? mark_wrong : fire_wrong;
  assign received = mark_fast ? mark_received : fire_received;

  always @(posedge clk) begin
    if (reset) begin
      end_valid <= 1'b0;
      end_counted_error <= 1'b0;
    end else begin
      end_valid <= mark_fast | fire_0 | fire_1;
      end_counted_error <= (mark_fast | fire_0 | fire_1) & length_wrong & ~desc_bad[verdict_slot];
    end
  end

  always @(posedge clk) begin
    end_slot <= verdict_slot;
    end_error <= length_wrong;
    end_received <= received;
  end

  // Count packet events
  // Up to three packets can be found bad in one cycle: one at the second
  // header stage, one ended before its header beat, one single-beat packet.
  wire [1:0] bad_early;
  assign bad_early = {1'b0, go_start & main_last} + {1'b0, abort_old & ~has_slot};

  always @(posedge clk) begin
    if (reset) begin
      ev_rx_packet <= 1'b0;
      ev_drop_bad_packet <= 2'd0;
    end else begin
      ev_rx_packet <= go_start;
      ev_drop_bad_packet <= bad_early + {1'b0, check_valid & packet_bad};
    end
  end

endmodule
