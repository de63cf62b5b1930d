diff -ruN a/rtl/slice/bpa_slice.v b/rtl/slice/bpa_slice.v
--- a/rtl/slice/bpa_slice.v
+++ b/rtl/slice/bpa_slice.v
@@ -744,7 +744,9 @@
         .refill_valid    (refill_valid_raw),
         .refill_ready    (refill_ready),
         .refill_pool     (refill_pool),
-        .pending_set     (pending_set)
+        .pending_set     (pending_set),
+        .row_busy        (refill_busy),
+        .row_pool        (refill_backing_pool)
     );
 
     // ==================================================================
diff -ruN a/rtl/slice/bpa_slice_egress.v b/rtl/slice/bpa_slice_egress.v
--- a/rtl/slice/bpa_slice_egress.v
+++ b/rtl/slice/bpa_slice_egress.v
@@ -61,7 +61,11 @@
     output reg           refill_valid,
     input  wire          refill_ready,
     output reg  [5:0]    refill_pool,
-    output wire [63:0]   pending_set
+    output wire [63:0]   pending_set,
+
+    // Backing row on its way to a line
+    input  wire          row_busy,
+    input  wire [5:0]    row_pool
 );
 
     // ==================================================================
@@ -211,6 +215,7 @@
     reg  [11:0] eval_mark;
     reg         eval_enable;
     reg         eval_pending;
+    reg         eval_full;
 
     wire scan_read = ~m_line_valid & ~(cfg_act & ~cfg_write_act) & ~refill_valid;
     localparam [5:0] LAST_POOL = POOLS[5:0] - 6'd1;
@@ -239,9 +244,13 @@
         eval_mark    <= slow_mark;
         eval_enable  <= slow_enable;
         eval_pending <= slow_pending;
+        eval_full    <= ~(~slow_state[2] & slow_state[1]) | (row_busy & (row_pool == scan_ptr));
     end
 
-    wire [12:0] eval_total = {1'b0, eval_depth, 3'b000} + {9'd0, eval_count};
+    // A line that is not held, or that waits for a backing row, counts as
+    // full, since its header count can be below the pool's own.
+    wire [3:0]  eval_line  = eval_full ? 4'd15 : eval_count;
+    wire [12:0] eval_total = {1'b0, eval_depth, 3'b000} + {9'd0, eval_line};
     wire eval_hit = eval_valid & eval_enable & ~eval_pending & (eval_mark != 12'd0) &
                     (eval_total < {1'b0, eval_mark});
     wire refill_handshake = refill_valid & refill_ready;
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
