diff -ruN a/model/bpa_ref.sv b/model/bpa_ref.sv
--- a/model/bpa_ref.sv
+++ b/model/bpa_ref.sv
@@ -275,6 +275,11 @@
             return d[48:37];
         endfunction
 
+        // A descriptor with a reserved bit set is refused as malformed
+        static function bit desc_reserved(bit [63:0] d);
+            return d[63:49] != 15'd0;
+        endfunction
+
         static function bit [63:0] make_desc(bit enable, int mark, int quota, bit [15:0] source, bit [11:0] count);
             bit [63:0] d;
             d = 64'd0;
@@ -321,6 +326,9 @@
         // A descriptor write is open from its header to its response, and
         // requests accepted meanwhile may see either setting.
         function void desc_write_sent(int pool, bit [63:0] value);
+            // A refused write keeps the pool's own descriptor in force
+            if (desc_reserved(value))
+                value = desc[pool];
             enable_writes_open[pool]++;
             enable_epoch[pool]++;
             if (!desc_enable(value)) begin
@@ -711,6 +719,14 @@
             return address == REG_CTRL || address == REG_WINDOW || (address >= REG_DESC && address < REG_DESC + POOLS);
         endfunction
 
+        function int write_status(int address, bit [63:0] value);
+            if (!reg_exists(address))
+                return 1;
+            if (address >= REG_DESC && address < REG_DESC + POOLS && desc_reserved(value))
+                return 2;
+            return 0;
+        endfunction
+
         function bit [63:0] reg_written(int address, bit [63:0] value);
             if (address == REG_CTRL)
                 return {63'd0, value[0]};
diff -ruN a/tb/bpa_tb.sv b/tb/bpa_tb.sv
--- a/tb/bpa_tb.sv
+++ b/tb/bpa_tb.sv
@@ -834,6 +834,7 @@
             packet.lasts.push_back(0);
             packet.lasts.push_back(1);
             packet.expect_data = 0;
+            packet.expect_status = model.write_status(address, value);
             if (model.reg_exists(address) && !model.reg_writable(address))
                 packet.expect_status = -1;
             packet.write_value = model.reg_written(address, value);
diff -ruN a/tb/bpa_tb_tests.svh b/tb/bpa_tb_tests.svh
--- a/tb/bpa_tb_tests.svh
+++ b/tb/bpa_tb_tests.svh
@@ -2512,6 +2512,9 @@
     int absent[$];
     int pool;
     int refused[3];
+    bit [63:0] kept;
+    bit [63:0] malformed[3];
+    bit [63:0] accepted;
     string err;
     cfg_ready_pct = 60;
     cfg_gap_pct = 20;
@@ -2695,6 +2698,52 @@
     drain_later(pools);
     drain_later(absent);
 
+    // A descriptor with a reserved bit set is answered as malformed and
+    // written nowhere. Each refused write would change one field, and each
+    // sets a different reserved bit.
+    pool = pool_id(1, 21);
+    kept = bpa_ref::make_desc(1, 0, 1, 16'h5A5A, 12'd9);
+    malformed[0] = bpa_ref::make_desc(0, 0, 1, 16'h5A5A, 12'd9) | 64'h0002_0000_0000_0000;
+    malformed[1] = bpa_ref::make_desc(1, 40, 1, 16'h5A5A, 12'd9) | 64'h8000_0000_0000_0000;
+    malformed[2] = bpa_ref::make_desc(1, 0, 5, 16'h5A5A, 12'd9) | 64'h00FC_0000_0000_0000;
+    cfg_write(REG_DESC + pool, kept);
+    push_burst(1, pool, 4);
+    wait_quiet(1000, "pushes before the malformed descriptors");
+    for (int i = 0; i < 3; i++) begin
+        cfg_write(REG_DESC + pool, malformed[i]);
+        cfg_read_unchecked(REG_DESC + pool, value);
+        if (value !== kept)
+            fail($sformatf("DESC of pool %0d reads %016h after the malformed write %016h, expected %016h",
+                           pool, value, malformed[i], kept));
+        wait_cycles(100);
+        read_poolstat(pool, value);
+        if (value[16] !== 1'b1)
+            fail($sformatf("pool %0d disabled by the malformed descriptor %016h", pool, malformed[i]));
+        if (dma_requests_seen[pool] != 0 || value[17] !== 1'b0)
+            fail($sformatf("pool %0d with 4 handles and mark 0 raised a refill request after the malformed descriptor %016h",
+                           pool, malformed[i]));
+    end
+    push_burst(1, pool, 30);
+    wait_quiet(1000, "pushes past the quota kept");
+    read_poolstat(pool, value);
+    if (value[15:7] != 9'd1)
+        fail($sformatf("pool %0d has depth %0d after a malformed descriptor with quota 5, expected its quota of 1",
+                       pool, value[15:7]));
+
+    // With the reserved bits 0 the same fields are written as usual, and
+    // bit 48 of the refill count is not reserved
+    accepted = bpa_ref::make_desc(1, 0, 2, 16'hFFFF, 12'hFFF);
+    cfg_write(REG_DESC + pool, accepted);
+    cfg_read(REG_DESC + pool, value);
+    if (value !== accepted)
+        fail($sformatf("DESC of pool %0d reads %016h, written %016h", pool, value, accepted));
+    push_burst(1, pool, 8);
+    wait_quiet(1000, "pushes to the quota written");
+    read_poolstat(pool, value);
+    if (value[15:7] != 9'd2)
+        fail($sformatf("pool %0d has depth %0d after its quota was raised to 2", pool, value[15:7]));
+    drain_pools.push_back(pool);
+
     // Link stops with flits still owed
     case_link_snoop_taken(pool_id(2, POOLS_PER_SLICE + 2));
     case_link_snoop_data(pool_id(2, 40));
