diff -ruN a/rtl/slice/bpa_hdr_file.v b/rtl/slice/bpa_hdr_file.v
--- a/rtl/slice/bpa_hdr_file.v
+++ b/rtl/slice/bpa_hdr_file.v
@@ -192,6 +192,11 @@
                         state <= {state[2:1], 1'b1};
                 end
 
+                // A disable answers every parked operation, so it drops the
+                // need for the line. One parked at the same edge is answered
+                // DISABLED when it replays.
+                wire disable_write = cfg_sel[e] & ~cfg_value[0];
+
                 // Flags
                 always @(posedge clk) begin
                     if (!rst_n) begin
@@ -202,7 +207,7 @@
                             pending <= 1'b1;
                         else if (pending_clear[e])
                             pending <= 1'b0;
-                        if (acquire_sel[e] | (side_sel[e] & side_fill))
+                        if (acquire_sel[e] | (side_sel[e] & side_fill) | disable_write)
                             need <= 1'b0;
                         else if (need_set[e])
                             need <= 1'b1;
diff -ruN a/rtl/slice/bpa_slice.v b/rtl/slice/bpa_slice.v
--- a/rtl/slice/bpa_slice.v
+++ b/rtl/slice/bpa_slice.v
@@ -634,6 +634,7 @@
         .snoop_clear       (snoop_clear),
         .owned_vec         (owned_vec),
         .writeback_vec     (writeback_vec),
+        .cfg_sel           (cfg_sel),
         .pack_busy         (pack_busy),
         .pack_pool         (pack_pool),
         .side_fill_active  (side_fill_active),
diff -ruN a/rtl/slice/bpa_slice_egress.v b/rtl/slice/bpa_slice_egress.v
--- a/rtl/slice/bpa_slice_egress.v
+++ b/rtl/slice/bpa_slice_egress.v
@@ -217,12 +217,15 @@
     reg         eval_pending;
     reg         eval_full;
 
+    wire eval_hit;
     wire scan_read = ~m_line_valid & ~(cfg_act & ~cfg_write_act) & ~refill_valid;
     localparam [5:0] LAST_POOL = POOLS[5:0] - 6'd1;
     wire [5:0] scan_next = (scan_ptr == LAST_POOL) ? 6'd0 : scan_ptr + 6'd1;
 
     assign slow_sel = m_line_valid ? m_line_sel : (cfg_read_now ? cfg_act_sel : scan_sel);
 
+    // The read in the cycle of a hit is lost behind the raised request, so
+    // the pointer stays on that pool and reads it again after the request.
     always @(posedge clk) begin
         if (!rst_n) begin
             scan_ptr   <= 6'd0;
@@ -230,7 +233,7 @@
             eval_valid <= 1'b0;
         end else begin
             eval_valid <= scan_read;
-            if (scan_read) begin
+            if (scan_read & ~eval_hit) begin
                 scan_ptr <= scan_next;
                 scan_sel <= 64'd1 << scan_next;
             end
@@ -251,8 +254,8 @@
     // full, since its header count can be below the pool's own.
     wire [3:0]  eval_line  = eval_full ? 4'd15 : eval_count;
     wire [12:0] eval_total = {1'b0, eval_depth, 3'b000} + {9'd0, eval_line};
-    wire eval_hit = eval_valid & eval_enable & ~eval_pending & (eval_mark != 12'd0) &
-                    (eval_total < {1'b0, eval_mark});
+    assign eval_hit = eval_valid & eval_enable & ~eval_pending & (eval_mark != 12'd0) &
+                      (eval_total < {1'b0, eval_mark});
     wire refill_handshake = refill_valid & refill_ready;
 
     always @(posedge clk) begin
diff -ruN a/rtl/slice/bpa_snoop_responder.v b/rtl/slice/bpa_snoop_responder.v
--- a/rtl/slice/bpa_snoop_responder.v
+++ b/rtl/slice/bpa_snoop_responder.v
@@ -16,6 +16,7 @@
     // Pool conditions
     input  wire [63:0]   owned_vec,
     input  wire [63:0]   writeback_vec,
+    input  wire [63:0]   cfg_sel,
     input  wire          pack_busy,
     input  wire [5:0]    pack_pool,
     input  wire          side_fill_active,
@@ -126,7 +127,12 @@
         end
     endfunction
 
-    // Candidate registered for timing; the busy line unit covers its one-cycle lag
+    // Candidate registered for timing. A configuration write can enable the
+    // candidate's pool at the edge that registers it, and the pool could then
+    // decide a refill in the cycle of the request, so a write to any pool of
+    // the vector drops the candidate for one cycle. The busy line unit covers
+    // the lag of a snoop or writeback read.
+    wire       wb_vec_write = |(writeback_vec & cfg_sel);
     reg        wb_cand_valid;
     reg  [5:0] wb_cand_pool;
 
@@ -134,7 +140,7 @@
         if (!rst_n)
             wb_cand_valid <= 1'b0;
         else
-            wb_cand_valid <= |writeback_vec;
+            wb_cand_valid <= (|writeback_vec) & ~wb_vec_write;
         wb_cand_pool <= encode(first_set(writeback_vec));
     end
 
@@ -142,7 +148,8 @@
                                ~(refill_busy & (refill_pool == wb_cand_pool));
     assign writeback_pool    = wb_cand_pool;
 
-    // Disabled pools get no refills anyway, so only the snoop's pool is held
+    // The candidate is still disabled when requested and takes no refill, so
+    // only the snoop's pool is held
     assign line_hold_sel = snoop_valid ? (64'd1 << snoop_pool) : 64'd0;
 
     // ==================================================================
diff -ruN a/rtl/top/bpa_dma_refill.v b/rtl/top/bpa_dma_refill.v
--- a/rtl/top/bpa_dma_refill.v
+++ b/rtl/top/bpa_dma_refill.v
@@ -24,7 +24,13 @@
     input  wire         dma_req_ready,
     output wire [7:0]   dma_req_pool,
     output wire [15:0]  dma_req_source,
-    output wire [11:0]  dma_req_count
+    output wire [11:0]  dma_req_count,
+
+    // Recycle transfers
+    input  wire         rcy_take,
+    input  wire [7:0]   rcy_pool,
+    input  wire         rcy_last,
+    output wire         rcy_pool_open
 );
 
     localparam [1:0] ST_PICK   = 2'd0;
@@ -123,4 +129,34 @@
         .out_data  ({dma_req_count, dma_req_source, dma_req_pool})
     );
 
+    // ==================================================================
+    // Requests outstanding at the DMA engine
+    // ==================================================================
+
+    // The slice sets refill_pending as it hands a request over, while the
+    // request can still wait here. One bit per pool is set when dma_req takes
+    // the request and cleared by the rcy_last transfer that ends it. A
+    // transfer meeting a clear bit, also at the edge of the take, ends nothing.
+    wire         dma_take = dma_req_valid & dma_req_ready;
+    wire [255:0] outstanding_all;
+
+    generate
+        for (s = 0; s < 4; s = s + 1) begin : g_outstanding
+            reg  [47:0] outstanding;
+            wire [47:0] set_bits   = (dma_take & (dma_req_pool[7:6] == s)) ? (48'd1 << dma_req_pool[5:0]) : 48'd0;
+            wire [47:0] clear_bits = (rcy_take & rcy_last & (rcy_pool[7:6] == s)) ? (48'd1 << rcy_pool[5:0]) : 48'd0;
+
+            always @(posedge clk) begin
+                if (!rst_n)
+                    outstanding <= 48'd0;
+                else
+                    outstanding <= (outstanding & ~clear_bits) | set_bits;
+            end
+
+            assign outstanding_all[64*s +: 64] = {16'd0, outstanding};
+        end
+    endgenerate
+
+    assign rcy_pool_open = outstanding_all[rcy_pool];
+
 endmodule
diff -ruN a/rtl/top/bpa_top.v b/rtl/top/bpa_top.v
--- a/rtl/top/bpa_top.v
+++ b/rtl/top/bpa_top.v
@@ -182,6 +182,20 @@
     // Request crossbar
     // ==================================================================
 
+    // Stray rcy_last
+    // An rcy_last transfer of a pool whose request the DMA engine has not
+    // taken keeps its handle but loses the flag, so that it cannot end a
+    // request still waiting in the top. A handle 0 transfer would then be
+    // INVALID, so it keeps the flag and goes to an unimplemented local index
+    // of the slice, which answers it OK and clears nothing.
+    localparam [5:0] UNUSED_LOCAL = 6'd63;
+
+    wire       rcy_pool_open;
+    wire       rcy_handle_zero = ~|rcy_handle;
+    wire       rcy_last_stray  = rcy_last & ~rcy_pool_open;
+    wire [7:0] recycle_pool    = (rcy_last_stray & rcy_handle_zero) ? {rcy_pool[7:6], UNUSED_LOCAL} : rcy_pool;
+    wire       recycle_last    = rcy_last & ~(rcy_last_stray & ~rcy_handle_zero);
+
     wire [3:0] xbar_pop_ready;
     wire [3:0] xbar_push_ready;
     wire [3:0] xbar_poprsp_valid;
@@ -212,10 +226,10 @@
         .rxq_pushrsp_status (rxq_pushrsp_status),
         .rcy_valid          (rcy_valid),
         .rcy_ready          (xbar_rcy_ready),
-        .rcy_pool           (rcy_pool),
+        .rcy_pool           (recycle_pool),
         .rcy_handle         (rcy_handle),
         .rcy_tag            (rcy_tag),
-        .rcy_last           (rcy_last),
+        .rcy_last           (recycle_last),
         .rcy_rsp_valid      (xbar_rcy_rsp_valid),
         .rcy_rsp_ready      (rcy_rsp_ready),
         .rcy_rsp_tag        (rcy_rsp_tag),
@@ -340,7 +354,13 @@
         .dma_req_ready  (dma_req_ready),
         .dma_req_pool   (dma_req_pool),
         .dma_req_source (dma_req_source),
-        .dma_req_count  (dma_req_count)
+        .dma_req_count  (dma_req_count),
+        // The crossbar's own ready: the port's is gated by the reset
+        // synchronizer, which rst_n clears asynchronously
+        .rcy_take       (rcy_valid & xbar_rcy_ready),
+        .rcy_pool       (rcy_pool),
+        .rcy_last       (rcy_last),
+        .rcy_pool_open  (rcy_pool_open)
     );
 
     assign dma_req_valid = refill_req_valid & port_enable;
