--- a/tb/rotorua_ude_tb.sv
+++ b/tb/rotorua_ude_tb.sv
@@ -2760,6 +2760,274 @@
     check_counters("end of the send limits run");
   endtask
 
+  // Multicast loopback
+  function automatic rx_packet returned_packet(bit [31:0] address, int length, bit [15:0] pkey, bit [31:0] qkey,
+                                               bit [23:0] source, bit loopback = 1'b1);
+    rx_packet p;
+    p = multicast_packet(address, length, pkey, qkey);
+    p.loopback = loopback;
+    p.src_qpn = source;
+    return p;
+  endfunction
+
+  task automatic set_block_loopback(int q, bit block);
+    bit [127:0] value;
+    value = model.context_word[q];
+    value[2] = block;
+    set_context(q, value);
+  endtask
+
+  // Change the bit of the sender with its packets in flight
+  // Replicas read their contexts in issue order, so the replicas to the sender
+  // follow the old value up to some packet and the new value after it.
+  // Packets that start after the write completes must follow the new value,
+  // and packets whose last replica has written before the write begins the
+  // old one. The model leaves the sender's replicas of these packets optional.
+  task automatic change_in_flight(bit [31:0] address, int sender, bit block, bit [15:0] pkey, bit [31:0] qkey);
+    int first;
+    int packets;
+    int skips;
+    int earlier;
+    int later;
+    bit switched;
+    longint write_begin;
+    longint write_end;
+    string change;
+
+    packets = 12;
+    first = next_packet_id;
+    model.loopback_undecided[sender] = 1;
+    for (int i = 0; i < packets; i++) queue_packet(returned_packet(address, 64, pkey, qkey, model.context_word[sender][31:8]));
+    model.loopback_undecided[sender] = 0;
+    while (!rx_first_cycle.exists(first + 4)) @(posedge clk);
+    write_begin = cycle;
+    set_block_loopback(sender, block);
+    write_end = cycle;
+    wait_quiet();
+
+    // settle each packet from the replicas that reached the DMA port
+    skips = 0;
+    earlier = 0;
+    later = 0;
+    switched = 0;
+    for (int id = first; id < first + packets; id++) begin
+      bit skipped;
+      bit follows_new;
+      if (replicas_of(id) != 15 && replicas_of(id) != 16) begin
+        fail($sformatf("packet %0d wrote %0d replicas to a group of 16", id, replicas_of(id)));
+        continue;
+      end
+      skipped = replicas_of(id) == 15;
+      follows_new = skipped == block;
+      if (skipped) begin
+        skips++;
+        model.count(CNT_LOOPBACK_SKIPPED);
+      end else begin
+        model.count(CNT_DELIVERED);
+      end
+      if (rx_first_cycle[id] > write_end) begin
+        later++;
+        if (!follows_new) fail($sformatf("packet %0d started after the context write completed and followed the old bit", id));
+      end
+      if (dma_last_cycle[id] < write_begin) begin
+        earlier++;
+        if (follows_new) fail($sformatf("packet %0d finished before the context write began and followed the new bit", id));
+      end
+      if (switched && !follows_new) fail($sformatf("packet %0d followed the old bit after an earlier packet followed the new one", id));
+      switched = switched | follows_new;
+    end
+    if (earlier == 0 || later == 0)
+      fail($sformatf("the context write at cycles %0d..%0d has %0d packets wholly before it and %0d after it", write_begin,
+                     write_end, earlier, later));
+    if (block) change = "set";
+    else change = "cleared";
+    passed($sformatf("bit %s at cycles %0d..%0d with %0d packets in flight: %0d wholly before, %0d after, %0d sender replicas skipped",
+                     change, write_begin, write_end, packets, earlier, later, skips));
+  endtask
+
+  task automatic run_loopback();
+    bit [15:0] pkey;
+    bit [31:0] qkey;
+    bit used[64];
+    bit [7:0] slots[16];
+    bit [31:0] middle;
+    bit [31:0] first_slot;
+    bit [31:0] last_slot;
+    bit [31:0] four;
+    bit [31:0] alone;
+    bit [23:0] source;
+    bit [127:0] kept;
+    int sender;
+    rx_packet p;
+
+    note("loopback: multicast packets returned to their sender, with block_mcast_loopback set and clear");
+    pkey = {1'b1, 15'(random.next())};
+    qkey = {1'b0, 31'(random.next())};
+    for (int g = 0; g < 64; g++) used[g] = 0;
+    for (int q = 64; q < 80; q++) setup_qp(q, q % 2 ? QP_RTS : QP_RTR, 2000, pkey, qkey);
+    sender = 70;
+    source = model.context_word[sender][31:8];
+
+    // slots in QP order put the sender at slot 6, ahead of QP 71 in its index word
+    middle = group_address(used);
+    used[group_hash(middle)] = 1;
+    for (int s = 0; s < 16; s++) slots[s] = 8'(64 + s);
+    set_group(group_hash(middle), make_group(middle, 16, slots));
+    first_slot = group_address(used);
+    used[group_hash(first_slot)] = 1;
+    slots[0] = 8'(sender);
+    for (int s = 1; s < 16; s++) slots[s] = 8'(s <= 6 ? 63 + s : 64 + s);
+    set_group(group_hash(first_slot), make_group(first_slot, 16, slots));
+    last_slot = group_address(used);
+    used[group_hash(last_slot)] = 1;
+    for (int s = 0; s < 15; s++) slots[s] = 8'(s < 6 ? 64 + s : 65 + s);
+    slots[15] = 8'(sender);
+    set_group(group_hash(last_slot), make_group(last_slot, 16, slots));
+    four = group_address(used);
+    used[group_hash(four)] = 1;
+    slots[0] = 8'd64;
+    slots[1] = 8'd65;
+    slots[2] = 8'd66;
+    slots[3] = 8'(sender);
+    set_group(group_hash(four), make_group(four, 4, slots));
+    alone = group_address(used);
+    used[group_hash(alone)] = 1;
+    slots[0] = 8'(sender);
+    set_group(group_hash(alone), make_group(alone, 1, slots));
+
+    // every combination of the bit, the loopback flag and the source QPN
+    for (int block = 0; block < 2; block++) begin
+      set_block_loopback(sender, block[0]);
+      for (int flag = 0; flag < 2; flag++) begin
+        queue_packet(returned_packet(four, 96, pkey, qkey, source, flag[0]));
+        queue_packet(returned_packet(four, 96, pkey, qkey, source ^ 24'h80_0000, flag[0]));
+        queue_packet(returned_packet(four, 96, pkey, qkey, source ^ 24'h00_0001, flag[0]));
+      end
+      wait_quiet();
+    end
+    queue_packet(unicast_packet(sender, 200));
+    p = unicast_packet(sender, 200);
+    p.loopback = 1;
+    p.src_qpn = source;
+    queue_packet(p);
+    wait_quiet();
+    check_counters("after the bit, flag and source combinations");
+    passed("only a returned packet from the sender's own QPN to a QP with the bit set is skipped, unicast is delivered");
+
+    // the rule comes ahead of the state and key checks, and of the claim
+    for (int block = 0; block < 2; block++) begin
+      kept = model.context_word[sender];
+      kept[2] = block[0];
+      set_context(sender, {kept[127:2], QP_INIT});
+      queue_packet(returned_packet(four, 64, pkey, qkey, source));
+      wait_quiet();
+      set_context(sender, {kept[127:48], kept[47:32] ^ 16'h0004, kept[31:0]});
+      queue_packet(returned_packet(four, 64, pkey, qkey, source));
+      wait_quiet();
+      set_context(sender, {kept[127:80], kept[79:48] ^ 32'h0000_0100, kept[47:0]});
+      queue_packet(returned_packet(four, 64, pkey, qkey, source));
+      wait_quiet();
+      set_context(sender, kept);
+      set_indices(sender, model.consumer[sender], model.consumer[sender]);
+      queue_packet(returned_packet(four, 64, pkey, qkey, source));
+      wait_quiet();
+      set_indices(sender, model.consumer[sender] + 16'd2000, model.consumer[sender]);
+    end
+    p = returned_packet(four, 64, pkey, qkey, source);
+    p.error_flag = 1;
+    queue_packet(p);
+    p = returned_packet(four, 64, pkey, qkey, source);
+    p.opcode = 8'h04;
+    queue_packet(p);
+    queue_packet(returned_packet(four, 64, pkey, qkey, source));
+    wait_quiet();
+    check_counters("after state, key, empty queue and bad packet cases");
+    passed("with the bit set, INIT, P_Key, Q_Key and an empty queue count only as loopback skips, bad packets only as BAD_PACKET");
+
+    // a group of the sender alone frees its buffer without a completion
+    for (int i = 0; i < 5; i++) queue_packet(returned_packet(alone, 32 * i, pkey, qkey, source));
+    queue_packet(returned_packet(four, 1000, pkey, qkey, source));
+    wait_quiet();
+    passed("five packets to a group of the sender alone consumed without a write, the next packet delivered");
+
+    // the sender in two slots is skipped twice
+    slots[1] = 8'(sender);
+    set_group(group_hash(alone), make_group(alone, 2, slots));
+    queue_packet(returned_packet(alone, 64, pkey, qkey, source));
+    queue_packet(returned_packet(alone, 64, pkey, qkey, source ^ 24'h00_0100));
+    queue_packet(returned_packet(alone, 0, pkey, qkey, source));
+    wait_quiet();
+    set_group(group_hash(alone), make_group(alone, 1, slots));
+    passed("sender listed twice: both replicas skipped, or both delivered to consecutive buffers");
+
+    // the sender at slot 0 and slot 15, back to back
+    for (int i = 0; i < 8; i++) begin
+      queue_packet(returned_packet(i % 2 ? last_slot : first_slot, random.range(0, 300), pkey, qkey, source));
+    end
+    wait_quiet();
+    dma_ready_percent = 70;
+    for (int i = 0; i < 8; i++) begin
+      queue_packet(returned_packet(i % 2 ? first_slot : middle, random.range(0, 300), pkey, qkey,
+                                   i % 3 == 2 ? source ^ 24'h00_0100 : source));
+    end
+    wait_quiet();
+    dma_ready_percent = 100;
+    for (int q = 68; q < 72; q++) check_indices(q, "after back-to-back packets to 16 QPs");
+    check_indices(79, "after back-to-back packets to 16 QPs");
+    passed("sender at slots 0, 6 and 15 of 16, back-to-back packets, the other 15 QPs took consecutive buffers");
+
+    // a skip of the sender's last-slot replica, then a unicast claim to it
+    for (int i = 0; i < 3; i++) begin
+      queue_packet(returned_packet(four, 32 * i, pkey, qkey, source));
+      queue_packet(unicast_packet(sender, 32 * i));
+    end
+    queue_packet(returned_packet(last_slot, 0, pkey, qkey, source));
+    queue_packet(unicast_packet(sender, 0));
+    wait_quiet();
+    check_indices(sender, "after skips next to claims");
+    check_indices(71, "after skips next to claims");
+    passed("skip of the sender's replica followed by a claim of its next buffer");
+
+    // other members with the bit set skip only their own returned packets
+    set_block_loopback(71, 1'b1);
+    set_block_loopback(79, 1'b1);
+    queue_packet(returned_packet(middle, 128, pkey, qkey, source));
+    queue_packet(returned_packet(middle, 128, pkey, qkey, model.context_word[71][31:8]));
+    queue_packet(returned_packet(first_slot, 128, pkey, qkey, model.context_word[79][31:8]));
+    wait_quiet();
+    set_block_loopback(71, 1'b0);
+    set_block_loopback(79, 1'b0);
+
+    // the bit changed with packets in flight, both ways
+    change_in_flight(middle, sender, 1'b0, pkey, qkey);
+    change_in_flight(middle, sender, 1'b1, pkey, qkey);
+    check_indices(sender, "after the bit changed in flight");
+    check_counters("after the bit changed in flight");
+
+    // core reset with returned packets in flight
+    note("loopback: core reset with returned packets in flight");
+    for (int i = 0; i < 4; i++) queue_packet(returned_packet(i % 2 ? middle : last_slot, 512, pkey, qkey, source));
+    while (!(rx_current_packet == next_packet_id - 1 && rx_beat_in_packet >= 4)) @(posedge clk);
+    core_reset_assert();
+    wait_cycles(12);
+    core_reset_release();
+    wait_core_reset_end();
+    for (int i = 0; i < 300 && rx_beats.size() != 0; i++) @(posedge clk);
+    if (rx_beats.size() != 0) fail("remainder of the packet cut by the core reset not taken within 300 cycles");
+    wait_core_served();
+    check_counters("after the core reset");
+    check_context(sender, "after the core reset");
+
+    // with every queue emptied by the reset, the sender still counts only as a loopback skip
+    enable_core();
+    queue_packet(returned_packet(middle, 64, pkey, qkey, source));
+    queue_packet(returned_packet(alone, 64, pkey, qkey, source));
+    queue_packet(returned_packet(first_slot, 64, pkey, qkey, source));
+    wait_quiet();
+    check_indices(sender, "after the core reset");
+    check_counters("end of the loopback run");
+  endtask
+
   // Run selection
   // One process per run keeps each compiled process small.
   initial begin : run_workload_process
@@ -2785,6 +3053,7 @@
     if (test_name == "multicast") begin
       start_run();
       run_multicast();
+      run_loopback();
       finish_run();
     end
   end
--- a/tb/ude_ref_pkg.sv
+++ b/tb/ude_ref_pkg.sv
@@ -413,6 +413,7 @@
     bit [255:0] host_entry[bit [23:0]];
     bit [31:0] counter[COUNTERS];
     bit honor_block_loopback;
+    bit loopback_undecided[256];
 
     bit [127:0] pending_wr[$];
     longint pending_wr_cycle[$];
@@ -435,7 +436,7 @@
         cached[q] = '0;
       end
       for (int g = 0; g < 64; g++) group[g] = '0;
-      honor_block_loopback = 0;
+      honor_block_loopback = 1;
       model_errors = 0;
       clear_counters();
       clear_core_state();
@@ -590,30 +591,50 @@
       foreach (members[m]) begin
         bit [7:0] qp;
         bit [127:0] qp_context;
+        bit bad_qp;
+        bit bad_pkey;
+        bit bad_qkey;
+        bit returned;
+        bit undecided;
         replica r;
         qp = members[m];
         qp_context = context_word[qp];
-        if (qp_context[1:0] == QP_RESET || qp_context[1:0] == QP_INIT || (!multicast && qp_context[31:8] != p.dest_qpn)) begin
+        bad_qp = qp_context[1:0] == QP_RESET || qp_context[1:0] == QP_INIT || (!multicast && qp_context[31:8] != p.dest_qpn);
+        bad_pkey = p.pkey[14:0] != qp_context[46:32] || (!p.pkey[15] && !qp_context[47]);
+        bad_qkey = p.qkey != qp_context[79:48];
+
+        // Skip a multicast replica that returns to its sender
+        // The rule comes ahead of the QP state and key checks. While a test
+        // changes the bit with packets in flight, the replica may go either
+        // way, so it is made optional and the test settles it from the DMA port.
+        returned = honor_block_loopback && multicast && p.loopback && p.src_qpn == qp_context[31:8];
+        undecided = returned && loopback_undecided[qp];
+        if (returned && qp_context[2] && !undecided) begin
+          count(CNT_LOOPBACK_SKIPPED);
+          continue;
+        end
+        if (undecided && (bad_qp || bad_pkey || bad_qkey || length_error)) begin
+          $display("ERROR model: replica to QP %0d is either a loopback skip or a drop, which the test must avoid", qp);
+          model_errors++;
+        end
+
+        if (bad_qp) begin
           count(CNT_BAD_QP);
           continue;
         end
-        if (p.pkey[14:0] != qp_context[46:32] || (!p.pkey[15] && !qp_context[47])) begin
+        if (bad_pkey) begin
           count(CNT_PKEY);
           continue;
         end
-        if (p.qkey != qp_context[79:48]) begin
+        if (bad_qkey) begin
           count(CNT_QKEY);
           continue;
         end
-        if (honor_block_loopback && multicast && p.loopback && qp_context[2] && p.src_qpn == qp_context[31:8]) begin
-          count(CNT_LOOPBACK_SKIPPED);
-          continue;
-        end
         r = new();
         r.packet_id = p.id;
         r.qp = qp;
         r.multicast = multicast;
-        if (length_error && (claimed > 0 || !p.first_replica_required)) begin
+        if (undecided || (length_error && (claimed > 0 || !p.first_replica_required))) begin
           r.optional = 1;
           r.wqe_deferred = 1;
         end else begin
@@ -626,7 +647,7 @@
         end
         claimed++;
         build_replica(r, p, qp_context, length_error);
-        if (!length_error) count(CNT_DELIVERED);
+        if (!length_error && !undecided) count(CNT_DELIVERED);
         expected_replicas.push_back(r);
       end
     endfunction
