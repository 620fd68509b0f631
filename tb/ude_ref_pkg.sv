// Rotorua-UDE reference model

`timescale 1ns/1ps

package ude_ref_pkg;

  typedef byte unsigned byte_q_t[$];

  localparam int HEADER_BYTES = 62;
  localparam int GRH_BYTES = 40;
  localparam int CQ_STAGE_ENTRIES = 64;
  localparam int MAX_PAYLOAD = 4096;
  localparam int ROCE_PORT = 4791;

  // Counter offsets from address 0x110
  localparam int CNT_RX_PACKETS = 0;
  localparam int CNT_BAD_PACKET = 1;
  localparam int CNT_UNKNOWN_GROUP = 2;
  localparam int CNT_BAD_QP = 3;
  localparam int CNT_PKEY = 4;
  localparam int CNT_QKEY = 5;
  localparam int CNT_NO_BUFFER = 6;
  localparam int CNT_LENGTH = 7;
  localparam int CNT_DELIVERED = 8;
  localparam int CNT_TX_HEADERS = 9;
  localparam int CNT_TX_DROPPED = 10;
  localparam int CNT_FILLS_DISCARDED = 11;
  localparam int CNT_LOOPBACK_SKIPPED = 12;
  localparam int COUNTERS = 13;

  // QP states
  localparam bit [1:0] QP_RESET = 2'd0;
  localparam bit [1:0] QP_INIT = 2'd1;
  localparam bit [1:0] QP_RTR = 2'd2;
  localparam bit [1:0] QP_RTS = 2'd3;

  // Ring flit kinds and status codes
  localparam bit [1:0] FLIT_READ = 2'd0;
  localparam bit [1:0] FLIT_WRITE = 2'd1;
  localparam bit [1:0] FLIT_RESPONSE = 2'd2;
  localparam bit [1:0] FLIT_OTHER = 2'd3;
  localparam bit [1:0] RING_OK = 2'd0;
  localparam bit [1:0] RING_ERROR = 2'd1;
  localparam bit [1:0] RING_RETRY = 2'd2;

  function automatic string counter_name(int index);
    case (index)
      CNT_RX_PACKETS: return "rx packets";
      CNT_BAD_PACKET: return "BAD_PACKET";
      CNT_UNKNOWN_GROUP: return "UNKNOWN_GROUP";
      CNT_BAD_QP: return "BAD_QP";
      CNT_PKEY: return "PKEY";
      CNT_QKEY: return "QKEY";
      CNT_NO_BUFFER: return "NO_BUFFER";
      CNT_LENGTH: return "LENGTH";
      CNT_DELIVERED: return "replicas delivered";
      CNT_TX_HEADERS: return "tx headers";
      CNT_TX_DROPPED: return "tx dropped";
      CNT_FILLS_DISCARDED: return "fills discarded";
      CNT_LOOPBACK_SKIPPED: return "loopback skipped";
      default: return "unknown";
    endcase
  endfunction

  // Random numbers
  // A generator of our own keeps the stimulus identical in every simulator.
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function bit [31:0] next();
      /* verilator no_inline_task */
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function bit [63:0] next64();
      /* verilator no_inline_task */
      bit [63:0] value;
      value[63:32] = next();
      value[31:0] = next();
      return value;
    endfunction

    function bit [255:0] next256();
      /* verilator no_inline_task */
      bit [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = next();
      return value;
    endfunction

    function int range(int low, int high);
      /* verilator no_inline_task */
      bit [31:0] span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      /* verilator no_inline_task */
      return (next() % 100) < percent;
    endfunction
  endclass

  // Field packing
  function automatic bit [127:0] make_work_request(bit [7:0] qp, bit [23:0] handle, bit [23:0] dest_qpn,
                                                   bit [31:0] qkey, bit [15:0] length, bit [15:0] wqe,
                                                   bit solicited, bit [6:0] reserved);
    bit [127:0] w;
    w = '0;
    w[7:0] = qp;
    w[31:8] = handle;
    w[55:32] = dest_qpn;
    w[87:56] = qkey;
    w[103:88] = length;
    w[119:104] = wqe;
    w[120] = solicited;
    w[127:121] = reserved;
    return w;
  endfunction

  function automatic bit [255:0] make_ah_entry(bit [47:0] dmac, bit [47:0] smac, bit [31:0] dip, bit [31:0] sip,
                                               bit [7:0] tclass, bit [7:0] ttl, bit [15:0] sport, bit [63:0] reserved);
    bit [255:0] e;
    e[47:0] = dmac;
    e[95:48] = smac;
    e[127:96] = dip;
    e[159:128] = sip;
    e[167:160] = tclass;
    e[175:168] = ttl;
    e[191:176] = sport;
    e[255:192] = reserved;
    return e;
  endfunction

  function automatic bit [127:0] make_context(bit [1:0] state, bit block_loopback, bit [23:0] qpn, bit [15:0] pkey,
                                              bit [31:0] qkey, bit [7:0] cqn);
    bit [127:0] c;
    c = '0;
    c[1:0] = state;
    c[2] = block_loopback;
    c[31:8] = qpn;
    c[47:32] = pkey;
    c[79:48] = qkey;
    c[87:80] = cqn;
    return c;
  endfunction

  function automatic bit [255:0] make_group(bit [31:0] address, int count, bit [7:0] slots[16]);
    bit [255:0] g;
    g = '0;
    g[31:0] = address;
    g[36:32] = count[4:0];
    for (int s = 0; s < 16; s++) g[40 + 8*s +: 8] = slots[s];
    return g;
  endfunction

  function automatic bit [5:0] group_hash(bit [31:0] a);
    return a[5:0] ^ a[11:6] ^ a[17:12] ^ a[23:18] ^ a[29:24] ^ {4'b0, a[31:30]};
  endfunction

  function automatic bit is_multicast_ip(bit [31:0] address);
    return address[31:28] == 4'hE;
  endfunction

  // Byte helpers
  function automatic void put_field(ref byte_q_t q, input bit [63:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--) q.push_back(value[8*i +: 8]);
  endfunction

  function automatic bit [15:0] ipv4_checksum(byte_q_t q, int start);
    bit [31:0] sum;
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {q[start + i], q[start + i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic int pad_of(int length);
    return (4 - length % 4) % 4;
  endfunction

  // Transmit header
  function automatic byte_q_t tx_header(bit [127:0] wr, bit [127:0] qp_context, bit [255:0] entry);
    byte_q_t h;
    bit [15:0] length;
    bit [1:0] pad;
    bit [31:0] qkey;
    bit [15:0] checksum;
    length = wr[103:88];
    pad = 2'(pad_of(int'(length)));
    qkey = wr[87] ? qp_context[79:48] : wr[87:56];

    put_field(h, entry[47:0], 6);
    put_field(h, entry[95:48], 6);
    put_field(h, 16'h0800, 2);

    put_field(h, 8'h45, 1);
    put_field(h, entry[167:160], 1);
    put_field(h, 16'(52 + length + pad), 2);
    put_field(h, 16'h0000, 2);
    put_field(h, 16'h4000, 2);
    put_field(h, entry[175:168], 1);
    put_field(h, 8'd17, 1);
    put_field(h, 16'h0000, 2);
    put_field(h, entry[159:128], 4);
    put_field(h, entry[127:96], 4);
    checksum = ipv4_checksum(h, 14);
    h[24] = checksum[15:8];
    h[25] = checksum[7:0];

    put_field(h, entry[191:176], 2);
    put_field(h, 16'd4791, 2);
    put_field(h, 16'(32 + length + pad), 2);
    put_field(h, 16'h0000, 2);

    put_field(h, 8'h64, 1);
    put_field(h, {wr[120], 1'b0, pad, 4'b0}, 1);
    put_field(h, qp_context[47:32], 2);
    put_field(h, 8'h00, 1);
    put_field(h, wr[55:32], 3);
    put_field(h, 8'h00, 1);
    put_field(h, {8'h00, wr[119:104]}, 3);

    put_field(h, qkey, 4);
    put_field(h, 8'h00, 1);
    put_field(h, qp_context[31:8], 3);
    return h;
  endfunction

  // Receive beat
  class rx_beat;
    bit [255:0] data;
    bit [31:0] keep;
    bit last;
    bit [2:0] user;
    int packet_id;
    int index;
    int finishes = -1;
    int finishes_previous = -1;
  endclass

  // Received packet
  class rx_packet;
    int id;
    bit [47:0] dmac;
    bit [47:0] smac;
    bit [15:0] ethertype = 16'h0800;
    bit [7:0] version_ihl = 8'h45;
    bit [7:0] tclass;
    bit [7:0] ttl = 8'd64;
    bit [7:0] protocol = 8'd17;
    bit [31:0] sip;
    bit [31:0] dip;
    bit [15:0] sport;
    bit [15:0] dport = ROCE_PORT;
    bit [7:0] opcode = 8'h64;
    bit solicited;
    bit [3:0] tver = 0;
    bit [15:0] pkey;
    bit [23:0] dest_qpn;
    bit [23:0] psn;
    bit [31:0] qkey;
    bit [23:0] src_qpn;
    int length;
    int ip_length_adjust = 0;
    int udp_length_adjust = 0;
    int stream_adjust = 0;
    bit error_flag = 0;
    bit loopback = 0;
    bit no_last = 0;
    bit first_replica_required = 1;
    byte unsigned payload[$];
    byte_q_t stream;

    function int pad();
      /* verilator no_inline_task */
      return pad_of(length);
    endfunction

    function int ip_total_length();
      /* verilator no_inline_task */
      return 52 + length + pad() + ip_length_adjust;
    endfunction

    function int udp_length();
      /* verilator no_inline_task */
      return 32 + length + pad() + udp_length_adjust;
    endfunction

    // Build the byte stream as it arrives, ICRC already stripped
    function void build(prng random);
      /* verilator no_inline_task */
      bit [15:0] checksum;
      stream.delete();
      if (payload.size() != length) begin
        payload.delete();
        for (int i = 0; i < length; i++) payload.push_back(8'(random.next()));
      end
      put_field(stream, dmac, 6);
      put_field(stream, smac, 6);
      put_field(stream, ethertype, 2);
      put_field(stream, version_ihl, 1);
      put_field(stream, tclass, 1);
      put_field(stream, 16'(ip_total_length()), 2);
      put_field(stream, 16'h0000, 2);
      put_field(stream, 16'h4000, 2);
      put_field(stream, ttl, 1);
      put_field(stream, protocol, 1);
      put_field(stream, 16'h0000, 2);
      put_field(stream, sip, 4);
      put_field(stream, dip, 4);
      checksum = ipv4_checksum(stream, 14);
      stream[24] = checksum[15:8];
      stream[25] = checksum[7:0];
      put_field(stream, sport, 2);
      put_field(stream, dport, 2);
      put_field(stream, 16'(udp_length()), 2);
      put_field(stream, 16'h0000, 2);
      put_field(stream, opcode, 1);
      put_field(stream, {solicited, 1'b0, 2'(pad()), tver}, 1);
      put_field(stream, pkey, 2);
      put_field(stream, 8'h00, 1);
      put_field(stream, dest_qpn, 3);
      put_field(stream, 8'h00, 1);
      put_field(stream, psn, 3);
      put_field(stream, qkey, 4);
      put_field(stream, 8'h00, 1);
      put_field(stream, src_qpn, 3);
      foreach (payload[i]) stream.push_back(payload[i]);
      for (int i = 0; i < pad(); i++) stream.push_back(8'h00);
      if (stream_adjust > 0) begin
        for (int i = 0; i < stream_adjust; i++) stream.push_back(8'(random.next()));
      end else begin
        for (int i = 0; i < -stream_adjust; i++) void'(stream.pop_back());
      end
    endfunction

    function int beats();
      /* verilator no_inline_task */
      return (stream.size() + 31) / 32;
    endfunction

    // Cut the stream into beats, the unused bytes of the last beat random
    function void make_beats(prng random, int finishes_previous, ref rx_beat out[$]);
      /* verilator no_inline_task */
      int count;
      count = beats();
      for (int i = 0; i < count; i++) begin
        rx_beat b;
        int bytes;
        b = new();
        b.packet_id = id;
        b.index = i;
        b.data = random.next256();
        bytes = stream.size() - 32 * i;
        if (bytes > 32) bytes = 32;
        for (int k = 0; k < bytes; k++) b.data[8*k +: 8] = stream[32*i + k];
        b.keep = bytes == 32 ? 32'hFFFF_FFFF : (32'h1 << bytes) - 1;
        b.last = (i == count - 1) && !no_last;
        b.user = {i == 0, loopback, error_flag};
        if (b.last) b.finishes = id;
        if (i == 0) b.finishes_previous = finishes_previous;
        out.push_back(b);
      end
    endfunction

    function bit is_multicast();
      /* verilator no_inline_task */
      return is_multicast_ip(dip) && dest_qpn == 24'hFF_FFFF;
    endfunction
  endclass

  // Expected delivery of one packet to one QP
  class replica;
    int packet_id;
    bit [7:0] qp;
    bit [15:0] wqe;
    bit multicast;
    bit optional;
    bit wqe_deferred;
    bit short_ok;
    int received_payload;
    bit [255:0] data[$];
    bit [15:0] offset[$];
    int count[$];
    bit [255:0] completion;
  endclass

  // Expected transmit header
  class header_item;
    byte_q_t bytes;
    bit [40:0] tuser;
    longint accept_cycle;
    bit check_latency;
  endclass

  // Engine state as seen through its ports
  class ude_model;
    bit [127:0] context_word[256];
    bit [15:0] producer[256];
    bit [15:0] consumer[256];
    bit [255:0] group[64];
    bit tag_valid[256];
    bit [15:0] tag[256];
    bit [255:0] cached[256];
    bit [255:0] host_entry[bit [23:0]];
    bit [31:0] counter[COUNTERS];
    bit honor_block_loopback;

    bit [127:0] pending_wr[$];
    longint pending_wr_cycle[$];
    bit pending_wr_latency[$];
    bit miss_outstanding;
    bit [23:0] miss_handle;

    replica expected_replicas[$];
    header_item expected_headers[$];
    bit [23:0] expected_fill_requests[$];
    int model_errors;

    function new();
      for (int q = 0; q < 256; q++) begin
        context_word[q] = '0;
        producer[q] = 0;
        consumer[q] = 0;
        tag_valid[q] = 0;
        tag[q] = 0;
        cached[q] = '0;
      end
      for (int g = 0; g < 64; g++) group[g] = '0;
      honor_block_loopback = 0;
      model_errors = 0;
      clear_counters();
      clear_core_state();
    endfunction

    function void clear_counters();
      /* verilator no_inline_task */
      for (int i = 0; i < COUNTERS; i++) counter[i] = 0;
    endfunction

    function void count(int index);
      /* verilator no_inline_task */
      if (counter[index] != 32'hFFFF_FFFF) counter[index]++;
    endfunction

    // Forget what a core reset throws away
    function void clear_core_state();
      /* verilator no_inline_task */
      pending_wr.delete();
      pending_wr_cycle.delete();
      pending_wr_latency.delete();
      miss_outstanding = 0;
      miss_handle = 0;
      expected_replicas.delete();
      expected_headers.delete();
      expected_fill_requests.delete();
    endfunction

    // A core reset keeps contexts and groups, and zeroes every index and tag valid bit
    function void core_reset();
      /* verilator no_inline_task */
      clear_core_state();
      clear_counters();
      for (int q = 0; q < 256; q++) begin
        producer[q] = 0;
        consumer[q] = 0;
        tag_valid[q] = 0;
      end
    endfunction

    function void invalidate(bit [23:0] handle, bit all);
      /* verilator no_inline_task */
      if (all) begin
        for (int i = 0; i < 256; i++) tag_valid[i] = 0;
      end else begin
        tag_valid[handle[7:0]] = 0;
      end
    endfunction

    function bit hit(bit [23:0] handle);
      /* verilator no_inline_task */
      return tag_valid[handle[7:0]] && tag[handle[7:0]] == handle[23:8];
    endfunction

    // Send side
    function void accept_work_request(bit [127:0] wr, longint cycle, bit check_latency);
      /* verilator no_inline_task */
      pending_wr.push_back(wr);
      pending_wr_cycle.push_back(cycle);
      pending_wr_latency.push_back(check_latency);
      advance_tx();
    endfunction

    function void advance_tx();
      /* verilator no_inline_task */
      while (pending_wr.size() != 0 && !miss_outstanding) begin
        bit [127:0] wr;
        bit [23:0] handle;
        bit [127:0] qp_context;
        wr = pending_wr[0];
        handle = wr[31:8];
        qp_context = context_word[wr[7:0]];
        if (!hit(handle)) begin
          expected_fill_requests.push_back(handle);
          miss_outstanding = 1;
          miss_handle = handle;
          return;
        end
        if (qp_context[1:0] != QP_RTS) begin
          count(CNT_TX_DROPPED);
        end else begin
          header_item item;
          item = new();
          item.bytes = tx_header(wr, qp_context, cached[handle[7:0]]);
          item.tuser = {wr[103:88], wr[119:104], wr[7:0], 1'b1};
          item.accept_cycle = pending_wr_cycle[0];
          item.check_latency = pending_wr_latency[0];
          expected_headers.push_back(item);
          count(CNT_TX_HEADERS);
        end
        void'(pending_wr.pop_front());
        void'(pending_wr_cycle.pop_front());
        void'(pending_wr_latency.pop_front());
      end
    endfunction

    // Return 1 when the fill answers the outstanding miss
    function bit accept_fill(bit [23:0] handle, bit [255:0] data);
      /* verilator no_inline_task */
      if (miss_outstanding && handle == miss_handle) begin
        tag_valid[handle[7:0]] = 1;
        tag[handle[7:0]] = handle[23:8];
        cached[handle[7:0]] = data;
        miss_outstanding = 0;
        advance_tx();
        return 1;
      end
      count(CNT_FILLS_DISCARDED);
      return 0;
    endfunction

    // Receive side
    function void receive(rx_packet p);
      /* verilator no_inline_task */
      int stated_stream;
      int udp_payload;
      bit bad;
      bit length_error;
      bit multicast;
      bit [7:0] members[$];
      int claimed;

      count(CNT_RX_PACKETS);
      udp_payload = p.udp_length() - 32 - p.pad();
      bad = p.error_flag || p.ethertype != 16'h0800 || p.version_ihl != 8'h45 || p.protocol != 8'd17 ||
            p.dport != ROCE_PORT || p.opcode != 8'h64 || p.tver != 0 ||
            p.udp_length() != p.ip_total_length() - 20 || udp_payload > MAX_PAYLOAD || udp_payload < 0 ||
            p.stream.size() < HEADER_BYTES;
      if (bad) begin
        count(CNT_BAD_PACKET);
        return;
      end

      stated_stream = 14 + p.ip_total_length() - 4;
      length_error = p.no_last || p.stream.size() != stated_stream;

      multicast = p.is_multicast();
      if (multicast) begin
        bit [255:0] entry;
        entry = group[group_hash(p.dip)];
        if (entry[31:0] != p.dip || entry[36:32] == 0 || entry[36:32] > 16) begin
          count(CNT_UNKNOWN_GROUP);
          return;
        end
        for (int s = 0; s < int'(entry[36:32]) && s < 16; s++) members.push_back(entry[40 + 8*s +: 8]);
      end else begin
        members.push_back(p.dest_qpn[7:0]);
      end

      if (length_error) count(CNT_LENGTH);
      claimed = 0;
      foreach (members[m]) begin
        bit [7:0] qp;
        bit [127:0] qp_context;
        replica r;
        qp = members[m];
        qp_context = context_word[qp];
        if (qp_context[1:0] == QP_RESET || qp_context[1:0] == QP_INIT || (!multicast && qp_context[31:8] != p.dest_qpn)) begin
          count(CNT_BAD_QP);
          continue;
        end
        if (p.pkey[14:0] != qp_context[46:32] || (!p.pkey[15] && !qp_context[47])) begin
          count(CNT_PKEY);
          continue;
        end
        if (p.qkey != qp_context[79:48]) begin
          count(CNT_QKEY);
          continue;
        end
        if (honor_block_loopback && multicast && p.loopback && qp_context[2] && p.src_qpn == qp_context[31:8]) begin
          count(CNT_LOOPBACK_SKIPPED);
          continue;
        end
        r = new();
        r.packet_id = p.id;
        r.qp = qp;
        r.multicast = multicast;
        if (length_error && (claimed > 0 || !p.first_replica_required)) begin
          r.optional = 1;
          r.wqe_deferred = 1;
        end else begin
          if (producer[qp] == consumer[qp]) begin
            count(CNT_NO_BUFFER);
            continue;
          end
          r.wqe = consumer[qp];
          consumer[qp]++;
        end
        claimed++;
        build_replica(r, p, qp_context, length_error);
        if (!length_error) count(CNT_DELIVERED);
        expected_replicas.push_back(r);
      end
    endfunction

    // GRH, payload beats and completion of one replica
    function void build_replica(replica r, rx_packet p, bit [127:0] qp_context, bit length_error);
      /* verilator no_inline_task */
      bit [255:0] beat;
      int payload_beats;
      r.received_payload = p.stream.size() - HEADER_BYTES;
      if (r.received_payload > p.length) r.received_payload = p.length;
      if (r.received_payload < 0) r.received_payload = 0;
      r.short_ok = length_error && r.received_payload < p.length;

      beat = '0;
      for (int i = 0; i < 12; i++) beat[8*(20 + i) +: 8] = p.stream[14 + i];
      r.data.push_back(beat);
      r.offset.push_back(0);
      r.count.push_back(32);
      beat = '0;
      for (int i = 0; i < 8; i++) beat[8*i +: 8] = p.stream[26 + i];
      r.data.push_back(beat);
      r.offset.push_back(32);
      r.count.push_back(8);

      payload_beats = (p.length + 31) / 32;
      for (int k = 0; k < payload_beats; k++) begin
        int bytes;
        bytes = p.length - 32*k;
        if (bytes > 32) bytes = 32;
        beat = '0;
        for (int i = 0; i < bytes; i++) beat[8*i +: 8] = p.payload[32*k + i];
        r.data.push_back(beat);
        r.offset.push_back(16'(GRH_BYTES + 32*k));
        r.count.push_back(bytes);
      end

      r.completion = '0;
      r.completion[15:0] = r.wqe;
      r.completion[23:16] = r.qp;
      r.completion[31:24] = qp_context[87:80];
      r.completion[55:32] = p.src_qpn;
      r.completion[63:56] = length_error ? 8'd1 : 8'd0;
      r.completion[79:64] = 16'(GRH_BYTES + p.length);
      r.completion[80] = 1'b1;
      r.completion[81] = r.multicast;
      r.completion[82] = p.solicited;
      r.completion[83] = p.loopback;
      r.completion[111:96] = p.pkey;
      r.completion[143:112] = p.sip;
    endfunction

    // Claim a deferred replica when the writer shows it
    function void claim_deferred(replica r);
      /* verilator no_inline_task */
      if (producer[r.qp] == consumer[r.qp]) begin
        $display("ERROR model: optional replica to QP %0d has no buffer, which the test must avoid", r.qp);
        model_errors++;
      end
      r.wqe = consumer[r.qp];
      consumer[r.qp]++;
      r.completion[15:0] = r.wqe;
    endfunction
  endclass

  // Ring accesses queued for the ring master process
  // A method call keeps each call site small, where a module task would be
  // expanded in full at every use.
  class ring_client;
    bit [111:0] commands[$];
    int next_id;
    bit [1:0] result_status[int];
    bit [63:0] result_data[int];

    task access(bit write, bit [15:0] address, bit [63:0] wdata, output bit [63:0] rdata, output bit [1:0] status);
      /* verilator no_inline_task */
      int id;
      id = next_id;
      next_id++;
      commands.push_back({31'(id), write, address, wdata});
      while (!result_status.exists(id)) #1;
      status = result_status[id];
      rdata = result_data[id];
      result_status.delete(id);
      result_data.delete(id);
    endtask
  endclass

  // Stimulus items
  class wr_item;
    bit [127:0] data;
    bit check_latency;
  endclass

  class db_item;
    bit [7:0] qp;
    bit [15:0] producer;
    int max_wait;
  endclass

  class fill_item;
    bit [23:0] handle;
    bit [255:0] data;
    longint ready_cycle;
  endclass

endpackage
