--- a/rtl/ude_key_check.v
+++ b/rtl/ude_key_check.v
@@ -118,12 +118,9 @@
   reg [15:0] chk_pkey;
   reg [31:0] chk_qkey;
 
-  // Keep the loopback fields
-  // Nothing reads them in this revision. They are kept so that honouring
-  // block_mcast_loopback later adds only a compare to the skip below.
-  (* keep *) reg        chk_loopback;
-  (* keep *) reg [23:0] chk_src_qpn;
-  (* keep *) reg        chk_block_loopback;
+  reg        chk_loopback;
+  reg [23:0] chk_src_qpn;
+  reg        chk_block_loopback;
 
   always @(posedge clk) begin
     if (reset) begin
@@ -154,6 +151,16 @@
     chk_src_qpn <= data_slot ? desc_src_qpn[47:24] : desc_src_qpn[23:0];
   end
 
+  // Skip a multicast replica that returns to its sender
+  // The loopback check comes ahead of the QP state and key checks, so such a
+  // replica counts only as a loopback skip. The skip net is kept by name,
+  // because the patch on the routed layout joins it where chk_bad was read.
+  wire loopback_match;
+  (* keep *) wire skip_check;
+  assign loopback_match = chk_mcast & chk_loopback & chk_block_loopback & (chk_src_qpn == chk_ctx_qpn);
+  assign skip_check = chk_bad | loopback_match;
+  assign ev_loopback_skip = chk_valid & ~chk_bad & loopback_match;
+
   // Compare the keys
   // A replica of a packet that failed the header checks leaves here without
   // a claim and without a drop count, since the packet was counted already.
@@ -164,8 +171,7 @@
   assign bad_qp = ~chk_state[1] | (~chk_mcast & (chk_dest_qpn != chk_ctx_qpn));
   assign bad_pkey = (chk_pkey[14:0] != chk_ctx_pkey[14:0]) | ~(chk_pkey[15] | chk_ctx_pkey[15]);
   assign bad_qkey = chk_qkey != chk_ctx_qkey;
-  assign pass = chk_valid & ~chk_bad & ~bad_qp & ~bad_pkey & ~bad_qkey;
-  assign ev_loopback_skip = 1'b0;
+  assign pass = chk_valid & ~skip_check & ~bad_qp & ~bad_pkey & ~bad_qkey;
 
   always @(posedge clk) begin
     if (reset) begin
@@ -175,9 +181,9 @@
       ev_drop_qkey <= 1'b0;
     end else begin
       skip_valid <= chk_valid & ~pass;
-      ev_drop_bad_qp <= chk_valid & ~chk_bad & bad_qp;
-      ev_drop_pkey <= chk_valid & ~chk_bad & ~bad_qp & bad_pkey;
-      ev_drop_qkey <= chk_valid & ~chk_bad & ~bad_qp & ~bad_pkey & bad_qkey;
+      ev_drop_bad_qp <= chk_valid & ~skip_check & bad_qp;
+      ev_drop_pkey <= chk_valid & ~skip_check & ~bad_qp & bad_pkey;
+      ev_drop_qkey <= chk_valid & ~skip_check & ~bad_qp & ~bad_pkey & bad_qkey;
     end
   end
 
