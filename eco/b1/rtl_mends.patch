diff -ruN a/rtl/top/bpa_chi_rn.v b/rtl/top/bpa_chi_rn.v
--- a/rtl/top/bpa_chi_rn.v
+++ b/rtl/top/bpa_chi_rn.v
@@ -198,8 +198,9 @@
             txlinkactivereq_q <= 1'b0;
             rxlinkactiveack_q <= 1'b0;
         end else begin
+            // A snoop arriving now is owed an answer, so the request stays up
             if (txlinkactivereq_q) begin
-                if (tx_run & ~link_enable & ~node_busy)
+                if (tx_run & ~link_enable & ~node_busy & ~chi_rxsnp_flitv)
                     txlinkactivereq_q <= 1'b0;
             end else if (~txlinkactiveack_q & link_enable) begin
                 txlinkactivereq_q <= 1'b1;
@@ -994,7 +995,11 @@
         end
     end
 
-    assign node_busy = (|txn_valid) | (snoop_state != SNP_IDLE) | (snoop_count != 3'd0);
+    // Flits owed outside the snoop queue and the transaction table: a snoop
+    // in its input register, and a data beat read from staging but not sent
+    wire flits_owed = rxsnp_flitv_q | dat_header_valid | txdat_flitv_q;
+
+    assign node_busy = (|txn_valid) | (snoop_state != SNP_IDLE) | (snoop_count != 3'd0) | flits_owed;
     assign idle      = ~node_busy & ~token_busy & (held_count == 9'd0);
 
     // ==================================================================
