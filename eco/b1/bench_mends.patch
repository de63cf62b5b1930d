diff -ruN a/tb/bpa_tb_home.sv b/tb/bpa_tb_home.sv
--- a/tb/bpa_tb_home.sv
+++ b/tb/bpa_tb_home.sv
@@ -61,6 +61,7 @@
         home_node.rxrsp_flitv     = rxrsp_flitv;
         home_node.rxdat_flitv     = rxdat_flitv;
         home_node.rxsnp_flitv     = rxsnp_flitv;
+        home_node.rxsnp_flit      = rxsnp_flit;
         home_node.txlinkactiveack = txlinkactiveack;
         home_node.rxlinkactivereq = rxlinkactivereq;
         if (!rst_n)
diff -ruN a/tb/bpa_tb_node.svh b/tb/bpa_tb_node.svh
--- a/tb/bpa_tb_node.svh
+++ b/tb/bpa_tb_node.svh
@@ -26,6 +26,7 @@
         bit          rxrsp_flitv;
         bit          rxdat_flitv;
         bit          rxsnp_flitv;
+        bit [54:0]   rxsnp_flit;
         bit          txlinkactiveack;
         bit          rxlinkactivereq;
 
@@ -132,6 +133,8 @@
         bit [1:0]    snp_beats[256];
         bit [2:0]    snp_resp[256];
         longint      snp_sent[256];
+        bit          snp_in_run[256];
+        longint      snp_taken[256];
 
         // Copy-back beats collected by DBID
         bit [31:0]   copy_words[256][16];
@@ -350,6 +353,7 @@
             for (int d = 0; d < 256; d++) begin
                 dbid_txn[d] = -1;
                 snp_busy[d] = 0;
+                snp_in_run[d] = 0;
                 copy_beats[d] = 0;
             end
             out_rsp.delete();
@@ -731,6 +735,7 @@
             snp_beats[id] = 0;
             snp_wb_pending[id] = 0;
             snp_expect_data[id] = 0;
+            snp_in_run[id] = 0;
             if (line >= 0) begin
                 snoop_open[line] = 1;
                 snp_expect_data[id] = owner[line] == OWN_NODE;
@@ -884,6 +889,16 @@
             tx_run_now = txlinkactivereq && txlinkactiveack;
             rx_run_now = rxlinkactivereq && rxlinkactiveack;
 
+            // A snoop taken while the transmit link runs is owed an answer
+            // before the link may stop. One that crosses after the request
+            // has fallen cannot be seen in time and is not counted.
+            if (rxsnp_flitv && rx_run_now) begin
+                snp_in_run[rxsnp_flit[7:0]] = tx_run_now;
+                snp_taken[rxsnp_flit[7:0]] = cycle;
+            end
+            if (prev_tx_req && !txlinkactivereq)
+                check_flits_owed();
+
             // Flits from the node, each on a credit and in RUN. Responses go
             // first, because a CompAck and a WriteBackFull of one line may
             // cross at one edge.
@@ -918,6 +933,11 @@
                 end
             end
 
+            // A writeback is outstanding until its last data beat has crossed
+            if (!txsactive && txdat_flitv && txdat_flit[19:16] == OP_COPY_BACK_DATA)
+                fail($sformatf("txsactive low at the edge that carries CopyBackWrData DataID %0d with TxnID %0d",
+                               txdat_flit[24:23], txdat_flit[7:0]));
+
             // Credits granted at this edge
             if (tx_run_now) begin
                 if (txreq_lcrdv) tx_credits_out[0]++;
@@ -969,6 +989,19 @@
             prev_rx_ack = rxlinkactiveack;
         endtask
 
+        // Transmit request lowered: every transaction and every snoop taken
+        // in RUN must have had all of its flits sent
+        function void check_flits_owed();
+            for (int t = 0; t < 16; t++)
+                if (txn_kind[t] != TXN_NONE)
+                    fail($sformatf("transmit link request lowered with %s TxnID %0d of line %0d still open",
+                                   txn_kind[t] == TXN_RU ? "ReadUnique" : "WriteBackFull", t, txn_line[t]));
+            for (int i = 0; i < 256; i++)
+                if (snp_busy[i] && snp_in_run[i])
+                    fail($sformatf("transmit link request lowered with snoop TxnID %0d of line %0d taken in RUN and not answered",
+                                   i, snp_line[i]));
+        endfunction
+
         // Link activation: follow the node's transmit request with the
         // acknowledge, and mirror it on the receive direction
         task drive_link();
diff -ruN a/tb/bpa_tb_tests.svh b/tb/bpa_tb_tests.svh
--- a/tb/bpa_tb_tests.svh
+++ b/tb/bpa_tb_tests.svh
@@ -816,6 +816,7 @@
     sources = '{0, 1, 2, 3};
     mixed_traffic(sources, pools, 80, 55, 20);
     wait_quiet(3000, "traffic before quiesce");
+    case_link_writeback(pool_id(0, 30));
 
     // Lines held, so not idle
     cfg_read_unchecked(REG_STATUS, value);
@@ -845,6 +846,7 @@
     mixed_traffic(sources, pools, 60, 60, 0);
     wait_quiet(3000, "traffic after reset");
     drain_later(pools);
+    drain_pools.push_back(pool_id(0, 30));
 endtask
 
 // Every implemented pool in turn, a local index in all four slices at once.
@@ -2377,6 +2379,136 @@
     if (value[15:7] != 9'd2)
         fail($sformatf("pool %0d has depth %0d after its quota was raised to 2", pool, value[15:7]));
     drain_pools.push_back(pool);
+
+    // Link stops with flits still owed
+    case_link_snoop_taken(pool_id(2, POOLS_PER_SLICE + 2));
+    case_link_snoop_data(pool_id(2, 40));
+    drain_pools.push_back(pool_id(2, 40));
+endtask
+
+// ======================================================================
+// Link stop with flits owed
+// ======================================================================
+
+// Both link directions from STOP to RUN again
+task automatic link_restart();
+    wait_status(64'd3, 64'd0, 100, "both link directions stopped");
+    cfg_write(REG_CTRL, 64'd1);
+    wait_status(64'd3, 64'd3, 100, "both link directions running again");
+endtask
+
+// Snoop data of a held line, with link_enable written 0 as soon as the
+// snoop has crossed. The transmit link request must stay high until both
+// SnpRespData beats have crossed in RUN.
+task automatic case_link_snoop_data(int pool);
+    int answered;
+    int id;
+    bit overlap;
+    cfg_packet packet;
+    set_pool(pool, 1, 0, 2);
+    push_burst(slice_of(pool), pool, 3);
+    wait_quiet(1000, "pushes that bring in the line");
+    answered = home_node.answers[pool];
+    void'(home_node.snoop_line(pool));
+    id = int'(home_node.out_snp[home_node.out_snp.size() - 1][7:0]);
+    set_deadline(100, "snoop of a held line taken in RUN");
+    while (!home_node.snp_in_run[id])
+        @(negedge clk);
+    deadline = 0;
+    packet = cfg_write_later(REG_CTRL, 64'd0);
+
+    overlap = 0;
+    set_deadline(1000, "snoop data as the link stops");
+    while (home_node.answers[pool] == answered) begin
+        overlap |= packet.done;
+        @(negedge clk);
+    end
+    deadline = 0;
+    require(overlap, "link_enable written 0 while snoop data was owed");
+    if (!home_node.answer_data[pool])
+        fail($sformatf("snoop of held pool %0d answered without data as the link stopped", pool));
+    wait_packet(packet);
+    link_restart();
+    $display("CASE link stop with snoop data done");
+endtask
+
+// Writeback of a disabled pool whose CompDBIDResp the home node holds while
+// link_enable is written 0. The link request must stay high until the
+// second CopyBackWrData beat has crossed in RUN, and txsactive with it.
+task automatic case_link_writeback(int pool);
+    int copies_seen;
+    set_pool(pool, 1, 0, 2);
+    push_burst(slice_of(pool), pool, 3);
+    wait_quiet(1000, "pushes that bring in the line");
+    home_node.wb_held[pool] = 1;
+    copies_seen = home_node.copies[pool];
+    set_pool(pool, 0, 0, 2);
+    wait_writeback_request(pool);
+    cfg_write(REG_CTRL, 64'd0);
+    wait_cycles(20);
+    home_node.wb_held[pool] = 0;
+    wait_copy(pool, copies_seen, "writeback data as the link stops");
+    link_restart();
+    $display("CASE link stop with writeback data done");
+endtask
+
+function automatic bit cfg_words_taken(cfg_packet packet);
+    return packet.done || (cfg_current != packet && cfg_wait.size() != 0 && cfg_wait[0] == packet);
+endfunction
+
+// Snoops of a pool that is not implemented cross while link_enable falls,
+// each round a cycle later. A snoop that crosses while the link request and
+// acknowledge are both high must be answered before the request falls. One
+// that crosses later is answered once the link runs again.
+task automatic case_link_snoop_taken(int pool);
+    int answered;
+    int near;
+    int id;
+    longint taken;
+    cfg_packet packet;
+    near = 0;
+    for (int offset = 0; offset < 16; offset++) begin
+        answered = home_node.answers[pool];
+        packet = cfg_write_later(REG_CTRL, 64'd0);
+        taken = 0;
+        for (int i = 0; i < offset; i++) begin
+            @(negedge clk);
+            if (taken == 0 && cfg_words_taken(packet))
+                taken = cycle;
+        end
+
+        // Past the stop the home node has no link to snoop on
+        if (!home_node.snoop_line(pool)) begin
+            wait_packet(packet);
+            link_restart();
+            continue;
+        end
+        id = int'(home_node.out_snp[home_node.out_snp.size() - 1][7:0]);
+        set_deadline(500, "snoop as the link stops");
+        while (home_node.answers[pool] == answered && (chi_txlinkactivereq || chi_txlinkactiveack)) begin
+            @(negedge clk);
+            if (taken == 0 && cfg_words_taken(packet))
+                taken = cycle;
+        end
+        deadline = 0;
+        if (home_node.snp_busy[id] && home_node.snp_in_run[id])
+            fail($sformatf("snoop TxnID %0d of pool %0d, taken in RUN %0d cycles after the write of link_enable 0 was taken, left unanswered when the link stopped",
+                           id, pool, home_node.snp_taken[id] - taken));
+        if (home_node.answers[pool] != answered && taken != 0 && home_node.snp_taken[id] >= taken)
+            near++;
+
+        // The home node keeps its own direction up while a snoop is open
+        wait_packet(packet);
+        if (home_node.answers[pool] != answered)
+            wait_status(64'd3, 64'd0, 100, "both link directions stopped");
+        else
+            wait_status(64'd1, 64'd0, 100, "transmit link stopped");
+        cfg_write(REG_CTRL, 64'd1);
+        wait_answer(pool, answered, "snoop answered once the link runs again");
+        wait_status(64'd3, 64'd3, 100, "both link directions running again");
+    end
+    require(near > 0, "snoop taken in RUN after link_enable was written 0 and answered before the link stopped");
+    $display("CASE link stop with a snoop taken done, %0d rounds near the stop", near);
 endtask
 
 // ======================================================================
