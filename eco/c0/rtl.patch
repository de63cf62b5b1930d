diff -ruN a/rtl/top/bpa_cfg_decoder.v b/rtl/top/bpa_cfg_decoder.v
--- a/rtl/top/bpa_cfg_decoder.v
+++ b/rtl/top/bpa_cfg_decoder.v
@@ -116,6 +116,10 @@
     wire        is_read     = (op == OP_READ);
     wire        at_desc     = (addr[15:8] == 8'h01);
     wire        at_poolstat = (addr[15:8] == 8'h02);
+
+    // A descriptor with a reserved bit set is refused as malformed, and
+    // neither the table nor the slice is written.
+    wire        desc_reserved = at_desc & (word[63:49] != 15'd0);
     wire [1:0]  addr_slice  = addr[7:6];
     reg  [3:0]  slice_rsp_valid_q;
     reg  [71:0] slice_rsp_data_q;
@@ -188,7 +192,7 @@
                     end
                 ST_DATA:
                     if (word_valid)
-                        state <= word_last ? ST_EXECUTE : ST_DRAIN;
+                        state <= word_last ? (desc_reserved ? ST_RSP_HEAD : ST_EXECUTE) : ST_DRAIN;
                 ST_DRAIN:
                     if (word_valid & word_last)
                         state <= ST_RSP_HEAD;
@@ -241,7 +245,7 @@
             ST_DATA:
                 if (word_valid) begin
                     value <= word[63:0];
-                    if (~word_last)
+                    if (~word_last | desc_reserved)
                         status <= STATUS_MALFORMED;
                 end
             ST_EXECUTE: begin
