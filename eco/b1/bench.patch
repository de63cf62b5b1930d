diff -ruN a/model/bpa_ref.sv b/model/bpa_ref.sv
--- a/model/bpa_ref.sv
+++ b/model/bpa_ref.sv
@@ -263,6 +263,11 @@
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
@@ -309,6 +314,9 @@
         // A descriptor write is open from its header to its response, and
         // requests accepted meanwhile may see either setting.
         function void desc_write_sent(int pool, bit [63:0] value);
+            // A refused write keeps the pool's own descriptor in force
+            if (desc_reserved(value))
+                value = desc[pool];
             enable_writes_open[pool]++;
             enable_epoch[pool]++;
             if (!desc_enable(value)) begin
@@ -686,6 +694,14 @@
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
diff -ruN a/tb/bpa_slice_tb.sv b/tb/bpa_slice_tb.sv
--- a/tb/bpa_slice_tb.sv
+++ b/tb/bpa_slice_tb.sv
@@ -458,10 +458,12 @@
         end
     endtask
 
-    // A line request and a refill request held by the top across a reset
+    // A line request and a refill request held by the top across a reset.
+    // Pool 2 is not held, so its line counts as full, and only a mark above
+    // 15 raises its request.
     task automatic requests_held();
         cfg_op(1, 1, {8'd1, 12'd0, 1'b1});
-        cfg_op(1, 2, {8'd1, 12'd4, 1'b1});
+        cfg_op(1, 2, {8'd1, 12'd16, 1'b1});
         repeat (4) @(negedge clk);
         clear_seen();
         pop_op(1);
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
@@ -1686,6 +1686,324 @@
 // DMA refills
 // ======================================================================
 
+// Ends every refill request that the DMA engine holds with a last
+// transfer of handle 0
+task automatic end_held_refills();
+    while (dma_held.size() != 0)
+        recycle_push(dma_held.pop_front(), 32'd0, 1, 0);
+endtask
+
+// The line of a pool enabled after reset is in I and counts as full, so
+// marks of 24 and 16 raise a request with no traffic and a mark of 15
+// raises none until a pop brings the line in. A last transfer ends each
+// request, and a pool still below its mark raises the next one at once.
+task automatic case_refill_not_held();
+    int pools[$];
+    int marks[3];
+    bit [63:0] value;
+    marks = '{24, 16, 15};
+    dma_hold = 1;
+    for (int i = 0; i < 3; i++) begin
+        pools.push_back(pool_id(i, 33));
+        set_pool(pools[i], 1, marks[i], 2);
+    end
+    wait_cycles(150);
+    read_poolstat(pools[2], value);
+    require(value[2:0] == 3'd0, $sformatf("line of pool %0d not held after the enable", pools[2]));
+    for (int i = 0; i < 2; i++)
+        if (dma_requests_seen[pools[i]] != 1)
+            fail($sformatf("pool %0d, enabled after reset with mark %0d and its line not held, raised %0d refill requests, expected 1",
+                           pools[i], marks[i], dma_requests_seen[pools[i]]));
+    if (dma_requests_seen[pools[2]] != 0)
+        fail($sformatf("pool %0d, enabled after reset with mark 15 and its line not held, raised a refill request",
+                       pools[2]));
+
+    end_held_refills();
+    wait_quiet(1000, "last transfers of the first requests");
+    wait_cycles(100);
+    for (int i = 0; i < 2; i++)
+        if (dma_requests_seen[pools[i]] != 2)
+            fail($sformatf("pool %0d, still below mark %0d, raised %0d refill requests after its last transfer, expected 1",
+                           pools[i], marks[i], dma_requests_seen[pools[i]] - 1));
+
+    queue_pop(slice_of(pools[2]), pools[2]);
+    wait_quiet(1000, "pop that brings in the line");
+    wait_cycles(150);
+    if (dma_requests_seen[pools[2]] != 1)
+        fail($sformatf("pool %0d, its line held empty against mark 15, raised %0d refill requests, expected 1",
+                       pools[2], dma_requests_seen[pools[2]]));
+
+    for (int i = 0; i < 3; i++)
+        set_pool(pools[i], 1, 0, 2);
+    end_held_refills();
+    wait_quiet(1000, "requests of lines not held ended");
+    drain_later(pools);
+endtask
+
+// A pool at count 2 has its request outstanding when host frees take its
+// line and fill it to 14 handles. The last transfer then clears the request
+// while the header still holds count 2. The line counts as full, 15 against
+// a mark of 12, so no request may follow, and none once a pop has brought
+// the line back with 13 handles.
+task automatic case_refill_line_away();
+    int pool;
+    int pools[$];
+    bit [63:0] value;
+    pool = pool_id(2, 34);
+    dma_hold = 1;
+    set_pool(pool, 1, 12, 2);
+    push_burst(slice_of(pool), pool, 2);
+    wait_quiet(1000, "pushes that bring in the line");
+    wait_cycles(100);
+    require(dma_requests_seen[pool] == 1, $sformatf("refill request of pool %0d at count 2", pool));
+    for (int i = 0; i < 12; i++)
+        host_free(pool, fresh_handle(), 0, 0);
+    wait_quiet(2000, "host frees into the line");
+    read_poolstat(pool, value);
+    require(value[2:0] == 3'd0 && value[6:3] == 4'd2 && home_node.count_handles(home_node.memory[pool]) == 14,
+            $sformatf("line of pool %0d at home with 14 handles and header count 2", pool));
+
+    end_held_refills();
+    wait_quiet(1000, "last transfer while the line is away");
+    wait_cycles(150);
+    read_poolstat(pool, value);
+    if (dma_requests_seen[pool] != 1 || value[17] !== 1'b0)
+        fail($sformatf("pool %0d, its line away with 14 handles and header count 2, raised a refill request against mark 12",
+                       pool));
+
+    queue_pop(slice_of(pool), pool);
+    wait_quiet(1000, "pop that brings the line back");
+    wait_cycles(150);
+    if (dma_requests_seen[pool] != 1)
+        fail($sformatf("pool %0d with 13 handles raised a refill request against mark 12", pool));
+
+    set_pool(pool, 1, 0, 2);
+    end_held_refills();
+    wait_quiet(1000, "request of a line away ended");
+    pools.push_back(pool);
+    drain_later(pools);
+endtask
+
+// Refill handles parked behind a snoop are not counted, so a last transfer
+// of handle 0 that overtakes them can raise one request more than the pool
+// needs, and no more than one. The ReadUnique of the line is held while two
+// handles park and the last transfer is answered. Once the handles have
+// landed the pool holds 16 against a mark of 16 and raises no request.
+task automatic case_refill_parked();
+    int pool;
+    int pools[$];
+    int seen;
+    bit [63:0] value;
+    pool = pool_id(3, 34);
+    dma_hold = 1;
+    set_pool(pool, 1, 16, 2);
+    queue_push(slice_of(pool), pool, fresh_handle());
+    wait_quiet(1000, "push that brings in the line");
+    wait_cycles(100);
+    require(dma_requests_seen[pool] == 1 && dma_held.size() == 1, $sformatf("refill request of pool %0d at count 1", pool));
+    home_node.ru_held[pool] = 1;
+    for (int i = 0; i < 13; i++)
+        host_free(pool, fresh_handle(), 0, 0);
+    wait_quiet(2000, "host frees into the line");
+
+    seen = dma_requests_seen[pool];
+    void'(dma_held.pop_front());
+    recycle_push(pool, fresh_handle(), 0, 0);
+    recycle_push(pool, fresh_handle(), 0, 0);
+    recycle_push(pool, 32'd0, 1, 0);
+    wait_cycles(150);
+    require(model.pool_pushes[pool].size() == 2,
+            $sformatf("last transfer of pool %0d answered ahead of two refill handles parked for the line", pool));
+    if (dma_requests_seen[pool] > seen + 1)
+        fail($sformatf("pool %0d raised %0d refill requests while its refill handles were parked, at most 1 allowed",
+                       pool, dma_requests_seen[pool] - seen));
+
+    home_node.ru_held[pool] = 0;
+    wait_quiet(1000, "parked refill handles");
+    seen = dma_requests_seen[pool];
+    end_held_refills();
+    wait_quiet(1000, "last transfer of the extra request");
+    wait_cycles(150);
+    read_poolstat(pool, value);
+    if (dma_requests_seen[pool] != seen || value[17] !== 1'b0)
+        fail($sformatf("pool %0d, 16 handles against mark 16, raised a refill request after its parked handles landed",
+                       pool));
+
+    set_pool(pool, 1, 0, 2);
+    end_held_refills();
+    wait_quiet(1000, "requests of the parked case ended");
+    pools.push_back(pool);
+    drain_later(pools);
+endtask
+
+// During a backing refill the depth falls one cycle before the count rises.
+// A pool in each slice moves between count 5 at depth 2 and count 11 at
+// depth 1, two pops bringing a refill and two pushes a spill, so its total
+// stays between 19 and 21 against a mark of 16. The line counts as full
+// while the row is on its way, so no request may be raised. Random gaps
+// between rounds let the slice's look at each pool fall on every cycle of
+// the refill. Popped below the mark, each pool raises one request.
+task automatic case_refill_in_flight();
+    int pools[$];
+    dma_hold = 0;
+    dma_zero_pct = 100;
+    for (int s = 0; s < SLICES; s++) begin
+        pools.push_back(pool_id(s, 36 + 3 * s));
+        set_pool(pools[s], 1, 0, 3);
+        push_burst(s, pools[s], 21);
+    end
+    wait_quiet(2000, "pushes to count 5 at depth 2");
+    for (int s = 0; s < SLICES; s++) begin
+        expect_poolstat(pools[s], 3, 5, 2, "before the refill rounds");
+        set_pool(pools[s], 1, 16, 3);
+    end
+
+    for (int round = 0; round < 100; round++) begin
+        for (int s = 0; s < SLICES; s++)
+            pop_burst(s, pools[s], 2);
+        wait_quiet(1000, "pops that start a refill");
+        for (int s = 0; s < SLICES; s++)
+            push_burst(s, pools[s], 2);
+        wait_quiet(1000, "pushes that start a spill");
+        wait_cycles(random_below(48));
+    end
+    for (int s = 0; s < SLICES; s++) begin
+        expect_poolstat(pools[s], 3, 5, 2, "after the refill rounds");
+        if (dma_requests_seen[pools[s]] != 0)
+            fail($sformatf("pool %0d, 19 to 21 handles against mark 16, raised %0d refill requests in 100 refills",
+                           pools[s], dma_requests_seen[pools[s]]));
+    end
+
+    dma_hold = 1;
+    for (int s = 0; s < SLICES; s++)
+        pop_burst(s, pools[s], 6);
+    wait_quiet(1000, "pops below the mark");
+    wait_cycles(150);
+    for (int s = 0; s < SLICES; s++)
+        if (dma_requests_seen[pools[s]] != 1)
+            fail($sformatf("pool %0d, 15 handles against mark 16 after a refill, raised %0d refill requests, expected 1",
+                           pools[s], dma_requests_seen[pools[s]]));
+
+    for (int s = 0; s < SLICES; s++)
+        set_pool(pools[s], 1, 0, 3);
+    end_held_refills();
+    wait_quiet(1000, "requests of the refill rounds ended");
+    drain_later(pools);
+endtask
+
+// A read in cycle D+2 of a refill sees the depth lowered and the count not
+// yet raised. An idle slice reads its 48 pools in turn, one a cycle, so a
+// request of a second pool of the slice, ended by the DMA engine before each
+// round and raised again, marks where the reads stand when it is taken. The
+// pops that start a refill of the pool under test follow it after 0 to 47
+// cycles, and one of these offsets puts the read of the pool in D+2. The
+// pool holds 19 to 21 handles against a mark of 16, so no offset may raise
+// a request.
+task automatic case_refill_depth_first();
+    int pool;
+    int probe;
+    int pools[$];
+    int seen;
+    int requests;
+    int lag;
+    int first_lag;
+    longint marked;
+    pool = pool_id(0, 37);
+    probe = pool_id(0, 38);
+    dma_hold = 1;
+    dma_ready_pct = 100;
+    set_pool(pool, 1, 0, 3);
+    push_burst(0, pool, 21);
+    wait_quiet(2000, "pushes to count 5 at depth 2");
+    expect_poolstat(pool, 3, 5, 2, "before the offset refills");
+    set_pool(pool, 1, 16, 3);
+    set_pool(probe, 1, 24, 2);
+    wait_cycles(100);
+    require(dma_requests_seen[probe] == 1 && dma_requests_seen[pool] == 0 && dma_held.size() == 1,
+            $sformatf("refill request of pool %0d held alone", probe));
+
+    first_lag = -1;
+    for (int offset = 0; offset < POOLS_PER_SLICE; offset++) begin
+        // Probe request taken
+        seen = dma_requests_seen[probe];
+        requests = dma_requests_seen[pool];
+        end_held_refills();
+        set_deadline(400, "refill request of the probe pool");
+        while (dma_requests_seen[probe] == seen)
+            @(negedge clk);
+        deadline = 0;
+        marked = cycle;
+
+        // Pops to count 3 start a refill
+        wait_cycles(offset);
+        pop_burst(0, pool, 2);
+        set_deadline(100, "first pop taken");
+        while (tags_open[0][LANE_POP] == 0)
+            @(negedge clk);
+        deadline = 0;
+        lag = int'(cycle - marked) - offset;
+        if (first_lag < 0)
+            first_lag = lag;
+        require(lag == first_lag, $sformatf("pops of pool %0d taken %0d cycles after the probe request, expected %0d",
+                                            pool, lag + offset, first_lag + offset));
+        wait_quiet(1000, "pops that start a refill");
+        wait_cycles(30);
+        if (dma_requests_seen[pool] != requests)
+            fail($sformatf("pool %0d raised a refill request at cycle %0d, its pops taken %0d cycles after the probe request: its read in cycle D+2 of the refill took depth 1 and count 3, 11 handles against mark 16",
+                           pool, dma_shown_since, lag + offset));
+        expect_poolstat(pool, 3, 11, 1, $sformatf("after the refill at offset %0d", offset));
+
+        // Pushes to count 13 spill the row again
+        push_burst(0, pool, 2);
+        wait_quiet(1000, "pushes that start a spill");
+        wait_cycles(10);
+        expect_poolstat(pool, 3, 5, 2, $sformatf("after the spill at offset %0d", offset));
+    end
+
+    set_pool(probe, 1, 0, 2);
+    set_pool(pool, 1, 0, 3);
+    end_held_refills();
+    wait_quiet(1000, "requests of the offset refills ended");
+    pools.push_back(pool);
+    pools.push_back(probe);
+    drain_later(pools);
+endtask
+
+// A pool whose requests end at once with a last transfer of handle 0 asks
+// the table for its descriptor again and again. Reads of another pool's
+// descriptor at random gaps meet those lookups, so that both ask the table
+// in one cycle. Every read must return the other pool's descriptor, and
+// every request must carry its own pool's source and count.
+task automatic case_refill_lookup_race();
+    int pool;
+    int other;
+    int pools[$];
+    int seen;
+    bit [63:0] value;
+    pool = pool_id(0, 35);
+    other = pool_id(1, 35);
+    dma_hold = 0;
+    dma_zero_pct = 100;
+    dma_ready_pct = 100;
+    set_pool(other, 1, 0, 2);
+    set_pool(pool, 1, 24, 2);
+    seen = dma_requests_seen[pool];
+    for (int i = 0; i < 200; i++) begin
+        cfg_read(REG_DESC + other, value);
+        wait_cycles(random_below(8));
+    end
+    if (dma_requests_seen[pool] < seen + 20)
+        fail($sformatf("pool %0d raised %0d refill requests while another descriptor was read 200 times, expected 20 or more",
+                       pool, dma_requests_seen[pool] - seen));
+
+    set_pool(pool, 1, 0, 2);
+    wait_cycles(100);
+    wait_quiet(2000, "requests of the lookup race ended");
+    pools.push_back(pool);
+    pools.push_back(other);
+    drain_later(pools);
+endtask
+
 task automatic test_dma_refill();
     int pools[$];
     int refused;
@@ -1698,6 +2016,18 @@
     dma_max_handles = 10;
     dma_zero_pct = 25;
     bring_up();
+
+    // Lines not held and rows in flight count as full
+    dma_ready_pct = 100;
+    case_refill_not_held();
+    case_refill_line_away();
+    case_refill_parked();
+    case_refill_in_flight();
+    case_refill_depth_first();
+    dma_hold = 0;
+    dma_ready_pct = 40;
+    dma_zero_pct = 25;
+
     for (int s = 0; s < SLICES; s++) begin
         pools.push_back(pool_id(s, 46 + s % 2));
         cfg_write(REG_DESC + pools[s], bpa_ref::make_desc(1, 20 + 4 * s, 6, 16'(16'h1000 + s), 12'(12 + s)));
@@ -1796,6 +2126,9 @@
         if (value[17])
             fail($sformatf("pool %0d still shows a refill pending", pools[s]));
     end
+
+    // Descriptor reads that meet the refill lookups at the table
+    case_refill_lookup_race();
     pools.push_back(plain);
     drain_later(pools);
 endtask
@@ -1813,6 +2146,9 @@
     int absent[$];
     int pool;
     int refused[3];
+    bit [63:0] kept;
+    bit [63:0] malformed[3];
+    bit [63:0] accepted;
     string err;
     cfg_ready_pct = 60;
     cfg_gap_pct = 20;
@@ -1995,6 +2331,52 @@
     wait_quiet(2000, "traffic after the link came back");
     drain_later(pools);
     drain_later(absent);
+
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
 endtask
 
 // ======================================================================
