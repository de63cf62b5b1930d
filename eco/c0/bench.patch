diff -ruN a/model/bpa_ref.sv b/model/bpa_ref.sv
--- a/model/bpa_ref.sv
+++ b/model/bpa_ref.sv
@@ -19,6 +19,15 @@
     localparam int ROW_HANDLES     = 8;
     localparam int SLICE_ROWS      = 256;
 
+    // Longest wait of a raised acquire for the top's request slot
+    localparam int ACQUIRE_WINDOW  = 300;
+
+    // Longest wait of a raised refill request before it shows at dma_req:
+    // two requests of its slice ahead of it in the top's input register,
+    // and three of the other slices before each, every lookup taking four
+    // cycles and up to two more behind configuration access to the table
+    localparam int REFILL_WINDOW   = 3 * 4 * 6;
+
     localparam bit [1:0] ST_OK       = 2'd0;
     localparam bit [1:0] ST_EMPTY    = 2'd1;
     localparam bit [1:0] ST_DISABLED = 2'd2;
@@ -124,6 +133,7 @@
         bpa_op       ops[int];
         bpa_op_list  pool_pops[POOLS];
         bpa_op_list  pool_pushes[POOLS];
+        longint      last_op_cycle[POOLS];
         int          next_id;
         longint      cycle;
 
@@ -189,6 +199,7 @@
                 pending[p] = 0;
                 pool_pops[p].clear();
                 pool_pushes[p].clear();
+                last_op_cycle[p] = -ACQUIRE_WINDOW - 1;
                 enabled[p] = 0;
                 enable_epoch[p] = 0;
                 enable_writes_open[p] = 0;
@@ -221,6 +232,7 @@
                 pending[p] = 0;
                 pool_pops[p].clear();
                 pool_pushes[p].clear();
+                last_op_cycle[p] = cycle - ACQUIRE_WINDOW - 1;
                 enabled[p] = 0;
                 enable_epoch[p]++;
                 enable_writes_open[p] = 0;
@@ -352,6 +364,18 @@
                 writeback_allowed[pool] = 0;
         endfunction
 
+        // A line is acquired only for an operation parked on its pool. The
+        // acquire can still go out after that operation was answered, for
+        // instance DISABLED, so an answer within the window also counts.
+        function string read_unique_requested(int pool);
+            if (pool_pops[pool].size() != 0 || pool_pushes[pool].size() != 0)
+                return "";
+            if (cycle - last_op_cycle[pool] <= ACQUIRE_WINDOW)
+                return "";
+            return $sformatf("ReadUnique of line %0d with no operation on its pool for %0d cycles",
+                             pool, cycle - last_op_cycle[pool]);
+        endfunction
+
         function string writeback_requested(int pool);
             if (writeback_allowed[pool] == 0)
                 return $sformatf("WriteBackFull of line %0d, whose pool was not disabled since the line was granted", pool);
@@ -507,6 +531,7 @@
         endfunction
 
         function void drop_op(bpa_op op);
+            last_op_cycle[op.pool] = cycle;
             if (op.is_pop)
                 pool_pops[op.pool].remove(op);
             else
@@ -661,7 +686,7 @@
             string err;
             bit settled;
             err = "";
-            settled = pool_stable(pool) && desc_changed[pool] + 16 < shown_since;
+            settled = pool_stable(pool) && desc_changed[pool] + REFILL_WINDOW < shown_since;
             if (!implemented(pool))
                 err = $sformatf("refill request of pool %0d, whose local index is not implemented", pool);
             else if (refill_open[pool])
diff -ruN a/tb/bpa_tb_node.svh b/tb/bpa_tb_node.svh
--- a/tb/bpa_tb_node.svh
+++ b/tb/bpa_tb_node.svh
@@ -111,6 +111,7 @@
         int          copies[POOLS];
         bit [2:0]    copy_resp_last[POOLS];
         bit [31:0]   copy_image[POOLS][16];
+        int          read_uniques[POOLS];
 
         // Node transactions by TxnID
         int          txn_kind[16];
@@ -409,7 +410,9 @@
                 txn_kind[txn] = TXN_RU;
                 txn_stage[txn] = 0;
                 line_ru_txn[line] = txn;
+                read_uniques[line]++;
                 hn_read_uniques++;
+                check(model.read_unique_requested(line));
             end else if (opcode == OP_WRITE_BACK) begin
                 if (owner[line] != OWN_NODE && !snooped_since_grant[line])
                     fail($sformatf("WriteBackFull of line %0d that the node does not hold", line));
@@ -1069,6 +1072,7 @@
                 fill_image[l] = memory[l];
                 answers[l] = 0;
                 copies[l] = 0;
+                read_uniques[l] = 0;
             end
             for (int c = 0; c < CORES; c++) begin
                 core_word[c] = 0;
diff -ruN a/tb/bpa_tb_tests.svh b/tb/bpa_tb_tests.svh
--- a/tb/bpa_tb_tests.svh
+++ b/tb/bpa_tb_tests.svh
@@ -1480,6 +1480,261 @@
 // Disables and snoops together
 // ======================================================================
 
+// Waits until the CompData beats of the line's ReadUnique have crossed
+task automatic wait_comp_data(int pool);
+    set_deadline(500, $sformatf("CompData of line %0d", pool));
+    while (home_node.line_ru_txn[pool] < 0 || home_node.txn_stage[home_node.line_ru_txn[pool]] != 1 ||
+           home_node.out_dat.size() != 0)
+        @(negedge clk);
+    deadline = 0;
+endtask
+
+// A pool holds two rows in its chain and its line is snooped home, where
+// the line is then left with three handles, so that its next fill leaves
+// count 3 and makes a refill due. A push parks, the home node holds the
+// CompData, and the pool is disabled, which answers the push. The CompData
+// is then sent, and the pool is enabled again a few cycles after the beats,
+// so that the refill of the enabled pool meets the writeback read of the
+// disable. Whichever goes first, the line and the chain together must still
+// hold every handle of the pool. Each gap uses a pool of its own.
+task automatic case_enable_around_fill(int first_local);
+    int pools[$];
+    int answered;
+    int handles;
+    bit [63:0] value;
+    for (int gap = 0; gap < 12; gap++) begin
+        int pool;
+        pool = pool_id(2, first_local + gap);
+        pools.push_back(pool);
+        set_pool(pool, 1, 0, 8);
+        push_burst(2, pool, 24);
+        wait_quiet(2000, "pushes to two rows");
+        read_poolstat(pool, value);
+        require(value[15:7] == 9'd2, $sformatf("two rows in the chain of pool %0d", pool));
+        answered = home_node.answers[pool];
+        void'(home_node.snoop_line(pool));
+        wait_answer(pool, answered, "snoop of a pool with two rows");
+        wait_quiet(1000, "snoop of a pool with two rows");
+
+        // Line at home cut to three handles
+        for (int w = 0; w < LINE_HANDLES; w++)
+            if (home_node.memory[pool][w] != 0) begin
+                model.lose_handle(home_node.memory[pool][w]);
+                home_node.memory[pool][w] = 32'd0;
+            end
+        for (int w = 0; w < 3; w++)
+            free_at(pool, w);
+        home_node.memory[pool][15][3:0] = 4'd3;
+
+        // Push parked on the held ReadUnique, then the disable
+        home_node.ru_held[pool] = 1;
+        queue_push(2, pool, fresh_handle());
+        set_deadline(300, "ReadUnique of the pool to be disabled");
+        while (home_node.line_ru_txn[pool] < 0)
+            @(negedge clk);
+        deadline = 0;
+        set_pool(pool, 0, 0, 8);
+
+        // CompData, and the enable some cycles after its beats
+        home_node.ru_held[pool] = 0;
+        wait_comp_data(pool);
+        wait_cycles(gap);
+        set_pool(pool, 1, 0, 8);
+        wait_quiet(2000, "fill, refill and writeback around the enable");
+        wait_cycles(20);
+
+        read_poolstat(pool, value);
+        if (value[2:0] == 3'd2 || value[2:0] == 3'd3)
+            handles = int'(value[6:3]);
+        else
+            handles = home_node.count_handles(home_node.memory[pool]);
+        handles += ROW_HANDLES * int'(value[15:7]);
+        if (handles != model.confirmed[pool])
+            fail($sformatf("pool %0d enabled %0d cycles after its fill holds %0d handles in its line and %0d rows, %0d handles in all, but %0d were stored: a refill and the writeback read lost a row",
+                           pool, gap, handles - ROW_HANDLES * int'(value[15:7]), value[15:7], handles, model.confirmed[pool]));
+    end
+
+    // Lines home again, so that the cases that follow find no other line held
+    for (int i = 0; i < pools.size(); i++)
+        set_pool(pools[i], 0, 0, 8);
+    wait_quiet(2000, "writebacks after the enables around a fill");
+    drain_later(pools);
+    $display("CASE enable around fill done");
+endtask
+
+// A pop parked on a pool that is then disabled is answered DISABLED, and
+// the pool may acquire its line again only for an operation parked after it
+// is enabled. Each round parks the pop on a line in WB, whose writeback the
+// home node holds, or on a line being snooped, at a range of offsets, and
+// disables the pool. The pool is enabled again long after, with no
+// operation sent, and no ReadUnique of its line may follow.
+task automatic case_enable_no_acquire(int pool);
+    int rounds_parked;
+    int seen;
+    int answered;
+    int copies_seen;
+    int disabled;
+    cfg_packet packet;
+    rounds_parked = 0;
+    set_pool(pool, 1, 0, 4);
+    for (int round = 0; round < 13; round++) begin
+        queue_push(slice_of(pool), pool, fresh_handle());
+        wait_quiet(1000, "push that holds the line");
+        disabled = model.status_count[0][ST_DISABLED];
+
+        if (round == 0) begin
+            // Pop parked on the writeback
+            home_node.wb_held[pool] = 1;
+            copies_seen = home_node.copies[pool];
+            set_pool(pool, 0, 0, 4);
+            wait_writeback_request(pool);
+            set_pool(pool, 1, 0, 4);
+            queue_pop(slice_of(pool), pool);
+            wait_cycles(30);
+            require(model.pool_pops[pool].size() == 1, $sformatf("pop of pool %0d parked on its writeback", pool));
+            set_pool(pool, 0, 0, 4);
+            home_node.wb_held[pool] = 0;
+            wait_copy(pool, copies_seen, "writeback with a pop parked");
+        end else begin
+            // Pop and disable as the snoop is answered
+            answered = home_node.answers[pool];
+            void'(home_node.snoop_line(pool));
+            wait_cycles(round - 1);
+            queue_pop(slice_of(pool), pool);
+            wait_cycles(2);
+            packet = cfg_write_later(REG_DESC + pool, bpa_ref::make_desc(0, 0, 4, 16'h0, 12'd0));
+            wait_packet(packet);
+        end
+        wait_quiet(1000, "pop answered on the disable");
+
+        // No acquire of the disabled pool, and none when it is enabled
+        seen = home_node.read_uniques[pool];
+        wait_cycles(bpa_ref_pkg::ACQUIRE_WINDOW + 100);
+        if (model.status_count[0][ST_DISABLED] == disabled + 1 && home_node.line_at_home(pool))
+            rounds_parked++;
+        set_pool(pool, 1, 0, 4);
+        wait_cycles(100);
+        if (home_node.read_uniques[pool] != seen)
+            fail($sformatf("pool %0d enabled with no operation sent acquired its line, %0d ReadUnique after its pop was answered DISABLED in round %0d",
+                           pool, home_node.read_uniques[pool] - seen, round));
+        wait_quiet(1000, "enable with nothing parked");
+    end
+    require(rounds_parked >= 4, $sformatf("pops of pool %0d answered DISABLED with the line at home", pool));
+    $display("CASE enable without acquire done, %0d rounds", rounds_parked);
+endtask
+
+
+// A DESC write that keeps a pool enabled must not drop the acquire of an
+// operation parked on it. Three ReadUniques held by the home node fill the
+// node's read slots, and a push parked in every slice holds the slice's
+// acquire port, so the pops then parked on three more pools of each slice
+// wait with their acquires raised. Their descriptors are written again with
+// enable 1 and another quota, and once the reads are answered each of those
+// pools must send its ReadUnique and its pop must be answered. The batches
+// step through every local index of every slice, and each ends with all its
+// lines written back empty.
+task automatic case_desc_write_while_parked();
+    for (int batch = 0; batch < POOLS_PER_SLICE / 3; batch++) begin
+        int reads[$];
+        int blockers[$];
+        int parked[$];
+        int seen[$];
+        int all_pools[$];
+        int missing;
+        cfg_packet packets[$];
+
+        for (int s = 0; s < SLICES; s++) begin
+            for (int k = 0; k < 3; k++)
+                parked.push_back(pool_id(s, 3 * batch + k));
+            blockers.push_back(pool_id(s, (3 * batch + 3) % POOLS_PER_SLICE));
+            if (s != 0)
+                reads.push_back(pool_id(s, (3 * batch + 4) % POOLS_PER_SLICE));
+        end
+        all_pools = {reads, blockers, parked};
+        foreach (all_pools[i])
+            packets.push_back(cfg_write_later(REG_DESC + all_pools[i], bpa_ref::make_desc(1, 0, 4, 16'h0, 12'd0)));
+        foreach (packets[i])
+            wait_packet(packets[i]);
+        packets.delete();
+
+        // Read slots full
+        foreach (reads[i]) begin
+            home_node.ru_held[reads[i]] = 1;
+            queue_push(slice_of(reads[i]), reads[i], fresh_handle());
+        end
+        set_deadline(300, "ReadUniques held by the home node");
+        while (home_node.line_ru_txn[reads[0]] < 0 || home_node.line_ru_txn[reads[1]] < 0 ||
+               home_node.line_ru_txn[reads[2]] < 0)
+            @(negedge clk);
+        deadline = 0;
+
+        // Acquire ports held, then the pops parked behind them
+        foreach (blockers[i])
+            queue_push(slice_of(blockers[i]), blockers[i], fresh_handle());
+        wait_cycles(20);
+        foreach (parked[i]) begin
+            seen.push_back(home_node.read_uniques[parked[i]]);
+            queue_pop(slice_of(parked[i]), parked[i]);
+        end
+        wait_cycles(20);
+        foreach (parked[i])
+            require(model.pool_pops[parked[i]].size() == 1, $sformatf("pop of pool %0d parked for its line", parked[i]));
+
+        // Descriptors written again with the pools left enabled
+        foreach (parked[i])
+            packets.push_back(cfg_write_later(REG_DESC + parked[i], bpa_ref::make_desc(1, 0, 6, 16'h0, 12'd0)));
+        foreach (packets[i])
+            wait_packet(packets[i]);
+        packets.delete();
+        wait_cycles(4);
+        foreach (blockers[i])
+            require(home_node.line_ru_txn[blockers[i]] < 0 && home_node.line_at_home(blockers[i]),
+                    $sformatf("acquire of pool %0d waiting for a read slot across the DESC writes", blockers[i]));
+        foreach (parked[i])
+            require(home_node.read_uniques[parked[i]] == seen[i] && model.pool_pops[parked[i]].size() == 1,
+                    $sformatf("pop of pool %0d still parked after the DESC write", parked[i]));
+
+        // Reads answered: every parked pool must acquire its line
+        foreach (reads[i])
+            home_node.ru_held[reads[i]] = 0;
+        missing = parked.size();
+        for (int waited = 0; waited < 1000 && missing != 0; waited++) begin
+            @(negedge clk);
+            missing = 0;
+            foreach (parked[i])
+                if (home_node.read_uniques[parked[i]] == seen[i])
+                    missing++;
+        end
+        foreach (parked[i])
+            if (home_node.read_uniques[parked[i]] == seen[i])
+                fail($sformatf("pool %0d sent no ReadUnique after a DESC write with enable 1 reached it, so its parked pop is never answered",
+                               parked[i]));
+        wait_quiet(1000, $sformatf("pops parked across DESC writes in batch %0d", batch));
+
+        // Pushed handles taken back and every line written back
+        foreach (reads[i])
+            queue_pop(slice_of(reads[i]), reads[i]);
+        foreach (blockers[i])
+            queue_pop(slice_of(blockers[i]), blockers[i]);
+        wait_quiet(1000, "pops of the pushed handles");
+        foreach (all_pools[i])
+            packets.push_back(cfg_write_later(REG_DESC + all_pools[i], bpa_ref::make_desc(0, 0, 4, 16'h0, 12'd0)));
+        foreach (packets[i])
+            wait_packet(packets[i]);
+        foreach (all_pools[i]) begin
+            set_deadline(2000, $sformatf("writeback of pool %0d after the DESC writes", all_pools[i]));
+            while (!home_node.line_at_home(all_pools[i]))
+                @(negedge clk);
+        end
+        deadline = 0;
+        wait_quiet(1000, "writebacks after the DESC writes");
+        foreach (all_pools[i])
+            if (model.confirmed[all_pools[i]] != 0 || home_node.count_handles(home_node.memory[all_pools[i]]) != 0)
+                fail($sformatf("pool %0d holds handles after DESC write batch %0d", all_pools[i], batch));
+    end
+    $display("CASE DESC write while parked done");
+endtask
+
 task automatic test_disable_snoop();
     int pools[$];
     int sources[$];
@@ -1494,12 +1749,17 @@
 
     // Directed cases first, while no other pool of their slices holds a line
     directed_home();
+    case_desc_write_while_parked();
     case_m1(pool_id(0, 20), pool_id(1, 20));
     case_m2_m3(pool_id(2, 20));
     case_m4(pool_id(3, 20), pool_id(3, 21));
     case_m5(pool_id(0, 21));
     case_repack(pool_id(0, 22), pool_id(0, 23), pool_id(1, 22));
     case_p1(pool_id(1, 21));
+    case_enable_around_fill(30);
+    case_enable_no_acquire(pool_id(3, 30));
+    list = '{pool_id(3, 30)};
+    drain_later(list);
     list = '{pool_id(0, 20), pool_id(1, 20), pool_id(2, 20), pool_id(3, 20), pool_id(3, 21), pool_id(0, 21),
              pool_id(1, 21), pool_id(0, 22), pool_id(0, 23), pool_id(1, 22)};
     drain_later(list);
@@ -2006,6 +2266,108 @@
     drain_later(pools);
 endtask
 
+// Three pools of each slice at neighbouring local indices, the wrap from 47
+// to 0 in two of the slices, are below a mark of 4095 with empty chains.
+// Every request is taken at once and ended a few cycles later by a last
+// transfer of handle 0, so each pool is below its mark whenever the slice
+// looks at it. The slice takes its pools in turn, so over 4,000 cycles no
+// pool of a group may get fewer than half the requests of its busiest
+// neighbour.
+task automatic case_refill_neighbours();
+    int groups[SLICES][3];
+    int earlier[SLICES][3];
+    int got[SLICES][3];
+    int most;
+    int first;
+    dma_hold = 0;
+    dma_ready_pct = 100;
+    dma_zero_pct = 100;
+    dma_delay_max = 4;
+    for (int s = 0; s < SLICES; s++) begin
+        first = s % 2 == 0 ? 12 : POOLS_PER_SLICE - 2;
+        for (int i = 0; i < 3; i++) begin
+            groups[s][i] = pool_id(s, (first + i) % POOLS_PER_SLICE);
+            set_pool(groups[s][i], 1, 4095, 2);
+        end
+    end
+    wait_cycles(200);
+    for (int s = 0; s < SLICES; s++)
+        for (int i = 0; i < 3; i++)
+            earlier[s][i] = dma_requests_seen[groups[s][i]];
+    wait_cycles(4000);
+
+    for (int s = 0; s < SLICES; s++) begin
+        most = 0;
+        for (int i = 0; i < 3; i++) begin
+            got[s][i] = dma_requests_seen[groups[s][i]] - earlier[s][i];
+            if (got[s][i] > most)
+                most = got[s][i];
+        end
+        require(most >= 20, $sformatf("refill requests of the pools at %0d to %0d", groups[s][0], groups[s][2]));
+        for (int i = 0; i < 3; i++)
+            if (2 * got[s][i] < most)
+                fail($sformatf("pool %0d got %0d refill requests in 4000 cycles, its neighbours %0d and %0d got %0d and %0d: each pool below its mark must be requested for in turn",
+                               groups[s][i], got[s][i], groups[s][(i + 2) % 3], groups[s][(i + 1) % 3],
+                               got[s][(i + 2) % 3], got[s][(i + 1) % 3]));
+    end
+
+    for (int s = 0; s < SLICES; s++)
+        for (int i = 0; i < 3; i++)
+            set_pool(groups[s][i], 1, 0, 2);
+    wait_cycles(100);
+    wait_quiet(1000, "requests of the neighbour pools ended");
+    for (int s = 0; s < SLICES; s++)
+        for (int i = 0; i < 3; i++)
+            if (model.confirmed[groups[s][i]] != 0)
+                fail($sformatf("pool %0d holds %0d handles after refills that brought none",
+                               groups[s][i], model.confirmed[groups[s][i]]));
+    dma_zero_pct = 25;
+    dma_delay_max = 20;
+endtask
+
+// A request waits at dma_req while the DMA engine is not ready, and a last
+// transfer for its pool, such as one left over from before a quiesced reset,
+// is answered meanwhile, once with handle 0 and once with a handle. The
+// transfer changes nothing but its own answer and its handle, so when the
+// engine takes the request the pool has exactly one request outstanding and
+// may raise no second one.
+task automatic case_refill_stray_last();
+    int pools[$];
+    int seen;
+    string kind;
+    pools = '{pool_id(0, 40), pool_id(1, 40)};
+    dma_hold = 1;
+    for (int i = 0; i < pools.size(); i++) begin
+        kind = i == 0 ? "of handle 0" : "with a handle";
+        dma_ready_pct = 0;
+        wait_cycles(2);
+        seen = dma_requests_seen[pools[i]];
+        set_pool(pools[i], 1, 100, 2);
+        set_deadline(300, "refill request waiting at dma_req");
+        while (dma_req_valid !== 1'b1 || int'(dma_req_pool) != pools[i])
+            @(negedge clk);
+        deadline = 0;
+        wait_cycles(10);
+
+        recycle_push(pools[i], i == 0 ? 32'd0 : fresh_handle(), 1, 0);
+        wait_quiet(1000, "last transfer while the request waits");
+        require(dma_req_valid === 1'b1 && int'(dma_req_pool) == pools[i] && dma_requests_seen[pools[i]] == seen,
+                $sformatf("request of pool %0d still waiting after the last transfer", pools[i]));
+
+        dma_ready_pct = 100;
+        wait_cycles(200);
+        if (dma_requests_seen[pools[i]] != seen + 1)
+            fail($sformatf("pool %0d raised %0d refill requests after a last transfer %s answered while its request waited, expected 1",
+                           pools[i], dma_requests_seen[pools[i]] - seen, kind));
+
+        set_pool(pools[i], 1, 0, 2);
+        end_held_refills();
+        wait_quiet(1000, "requests of the stray last transfer ended");
+    end
+    dma_hold = 0;
+    drain_later(pools);
+endtask
+
 task automatic test_dma_refill();
     int pools[$];
     int refused;
@@ -2026,6 +2388,8 @@
     case_refill_parked();
     case_refill_in_flight();
     case_refill_depth_first();
+    case_refill_stray_last();
+    case_refill_neighbours();
     dma_hold = 0;
     dma_ready_pct = 40;
     dma_zero_pct = 25;
