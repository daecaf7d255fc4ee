--- a/design.json
+++ b/design.json
@@ -70,7 +70,7 @@
       "+test=tag_ecc",
       "+test=resets",
       "+test=random +seed=1",
-      "+test=model_cases,review_cases,way_disable"
+      "+test=model_cases,review_cases,way_disable,repairs"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/guadiana_ioc_tb.sv
+++ b/tb/guadiana_ioc_tb.sv
@@ -5626,6 +5626,364 @@
         wd_reset_integration();
       finish_run(1);
     endtask
+
+    // ---------------------------------------------------------------
+    // test=repairs
+    // ---------------------------------------------------------------
+
+    int repair_errors;
+
+    task repair_start(string name);
+      repair_errors = model.errors;
+      last_progress = cycle;
+      $display("repair case %s: starts in cycle %0d", name, cycle);
+    endtask
+
+    task repair_end(string name);
+      wait_quiet();
+      model.check_expectations_met($sformatf("at the end of case %s", name));
+      csr_expect(CSR_HIT_COUNT, model.predicted_hits, {name, ": HIT_COUNT"});
+      csr_expect(CSR_MISS_COUNT, model.predicted_misses, {name, ": MISS_COUNT"});
+      csr_expect(CSR_WRITEBACK_COUNT, model.write_lines, {name, ": WRITEBACK_COUNT"});
+      if (model.errors == repair_errors)
+        $display("repair case %s: passed", name);
+      else
+        $display("repair case %s: FAILED with %0d errors", name, model.errors - repair_errors);
+    endtask
+
+    task wait_until(longint target);
+      while (cycle < target)
+        @(edge_done);
+    endtask
+
+    // pointer_move: L is loaded through page B after a flush, then a
+    // partial store to another set (new page D), a full-line store to L (new
+    // page E) and a load of L (new page F) are accepted back to back. The
+    // slot left empty behind the partial store puts the load in P2 with the
+    // store's tag write, which moves L to E's entry and frees B's. The load
+    // is cancelled there, and that decision must not be taken as a valid
+    // line pointing to a free entry.
+    task repair_pointer_move();
+      line_addr_t l = line_at(20, 'hC40);
+      line_addr_t x = line_at(21, 'hC40);
+      bit [7:0] ids [3];
+
+      repair_start("pointer_move");
+      flush_cache();
+      wait_quiet();
+      void'(load(l, xl(4, 'hE00)));
+      wait_quiet();
+      ids[0] = store(x, xl(4, 'hE01), rand_line(), 64'h00FF_00FF_00FF_00FF);
+      ids[1] = store_full(l, xl(4, 'hE02));
+      ids[2] = load(l, xl(4, 'hE03));
+      wait_quiet();
+      if (accept_edge[ids[1]] != accept_edge[ids[0]] + 1 || accept_edge[ids[2]] != accept_edge[ids[0]] + 2)
+        bench_fail("pointer_move: bench fault, the three requests were not accepted on consecutive edges");
+      if (response_status[ids[2]] != STATUS_OKAY)
+        bench_fail($sformatf("pointer_move: load of L through page F answered with status %0d", response_status[ids[2]]));
+      $display("pointer_move: load of L accepted in cycle %0d, answered %0d edges later",
+               accept_edge[ids[2]], response_edge[ids[2]] - accept_edge[ids[2]]);
+
+      // B's entry is free now
+      void'(load(l, xl(4, 'hE00)));
+      void'(store(l, xl(4, 'hE00), rand_line(), 64'hFF));
+      void'(load(l, xl(4, 'hE03)));
+      repair_end("pointer_move");
+    endtask
+
+    // stale_words: an OP_ERROR request reads no tag word, so its P2 sees
+    // what the last read left at the bank outputs. A snoop reads set 54 and
+    // invalidates A, the only line of its page, and OP_ERROR requests then
+    // name A's tag in set 55 through new pages. Way 0 is valid in both sets.
+    task repair_stale_words();
+      line_addr_t a = line_at(54, 'hC50);
+      line_addr_t b = line_at(55, 'hC51);
+      bit [7:0] ids [2];
+      longint mark;
+
+      repair_start("stale_words");
+      flush_cache();
+      wait_quiet();
+      void'(load(b, xl(4, 'hE10)));
+      wait_quiet();
+      void'(load(a, xl(4, 'hE11)));
+      wait_quiet();
+      if (model.cache.lookup(a) != 0 || model.cache.lookup(b) != 0)
+        bench_fail("stale_words: bench fault, A and B are not both in way 0");
+      mark = cycle;
+      snoop(a);
+      wait_snoop(1, mark);
+      wait_edges(2);
+      ids[0] = send(2'd2, line_at(55, 'hC50), xl(4, 'hE12), rand_line(), '1);
+      ids[1] = send(2'd3, line_at(55, 'hC50), xl(4, 'hE13), rand_line(), '1);
+      wait_quiet();
+      foreach (ids[i])
+        if (response_status[ids[i]] != STATUS_OP_ERROR)
+          bench_fail($sformatf("stale_words: request with op %0d answered with status %0d", i + 2,
+                               response_status[ids[i]]));
+      void'(load(b, xl(4, 'hE12)));
+      void'(load(a, xl(4, 'hE11)));
+      repair_end("stale_words");
+    endtask
+
+    // rebuild_count: CONTROL = 0x00114304 flips bits 3 and 17 of the
+    // allocation word of X, and a load of Y in the same set finds the error
+    // on X's pending way. The FILL of X transfers at edge 19 and Y is
+    // accepted at edges 12 to 21, each time in a fresh set. Near the fill,
+    // the fill's own tag write can land before the rebuild. CORRECTED_COUNT
+    // must count every error that TAG_ERROR_LOG shows.
+    //
+    // A fill waits for device ops to its set but not for a snoop, so a
+    // snoop of Y is used too, with two bits and with one bit flipped.
+    localparam int REBUILD_FILL_EDGE = 19;
+
+    task repair_rebuild_count();
+      xlat_t page = xl(4, 'hE20);
+      string kinds [4] = '{"load miss, load of Y", "store miss, load of Y", "load miss, snoop of Y",
+                            "load miss with one bit, snoop of Y"};
+      line_addr_t x;
+      line_addr_t y;
+      bit [7:0] id_x;
+      bit [7:0] id_y;
+      bit [31:0] counted;
+      bit [31:0] value;
+      bit [31:0] log;
+      int way;
+      int set;
+      int found;
+      int missed;
+      longint accepted;
+      longint y_accepted;
+
+      repair_start("rebuild_count");
+      flush_cache();
+      wait_quiet();
+      csr_read(CSR_CORRECTED_COUNT, counted);
+      for (int kind = 0; kind < 4; kind++) begin
+        found = 0;
+        missed = 0;
+        for (int y_edge = 12; y_edge <= 21; y_edge++) begin
+          set = 'h20 + 16 * kind + y_edge - 13;
+          x = line_at(set, 'hC60);
+          y = line_at(set, 'hC61);
+          way = model.cache.victim(set);
+
+          // X misses with the injection, its fill held
+          csr_write(CSR_TAG_ERROR_LOG, 0);
+          if (kind == 3)
+            arm_injection(3);
+          else
+            arm_injection(3, 1, 17);
+          hold_fill[x] = 1;
+          hold_fill[y] = 1;
+          if (kind == 1)
+            id_x = store(x, page, rand_line(), 64'h00FF_00FF_00FF_00FF);
+          else
+            id_x = load(x, page);
+          wait_accepted(id_x);
+          accepted = accept_edge[id_x];
+
+          // Y and the FILL of X at their edges
+          for (int step = 2; step <= 22; step++) begin
+            wait_until(accepted + step - 2);
+            if (step == y_edge && kind < 2)
+              id_y = load(y, page);
+            if (step == y_edge && kind >= 2)
+              snoop(y);
+            if (step == REBUILD_FILL_EDGE)
+              hold_fill.delete(x);
+          end
+          wait_until(accepted + 24);
+          hold_fill.delete(y);
+          wait_quiet();
+          y_accepted = (kind < 2) ? accept_edge[id_y] : last_snoop_accept_edge;
+          if (y_accepted != accepted + y_edge || last_fill_edge[x] != accepted + REBUILD_FILL_EDGE)
+            bench_fail($sformatf("rebuild_count: bench fault, Y accepted at edge %0d and the FILL of X at edge %0d, expected %0d and %0d",
+                                 y_accepted - accepted, last_fill_edge[x] - accepted, y_edge, REBUILD_FILL_EDGE));
+
+          // log and counter
+          csr_read(CSR_TAG_ERROR_LOG, log);
+          csr_read(CSR_CORRECTED_COUNT, value);
+          if (log[31]) begin
+            found++;
+            counted++;
+            if ((log & 32'h8000_1BFF) != log_word(x, way, 0, 0, 0))
+              bench_fail($sformatf("rebuild_count: %s, Y at edge %0d: TAG_ERROR_LOG reads %h, expected %h",
+                                   kinds[kind], y_edge, log, log_word(x, way, 0, 0, 0)));
+          end else begin
+            missed++;
+          end
+          if (value != counted)
+            bench_fail($sformatf("rebuild_count: %s, Y at edge %0d: TAG_ERROR_LOG reads %h and CORRECTED_COUNT %0d, expected %0d",
+                                 kinds[kind], y_edge, log, value, counted));
+          counted = value;
+          $display("rebuild_count: %s in set %h, Y at edge %0d, FILL at edge %0d: TAG_ERROR_LOG %h, CORRECTED_COUNT %0d",
+                   kinds[kind], set, y_edge, REBUILD_FILL_EDGE, log, value);
+        end
+
+        // both sides of the window
+        if (found == 0 || missed == 0)
+          bench_fail($sformatf("rebuild_count: bench fault, %s: %0d of the Y edges found the error and %0d did not",
+                               kinds[kind], found, missed));
+      end
+      csr_expect(CSR_UNCORRECTABLE_COUNT, 0, "rebuild_count: UNCORRECTABLE_COUNT");
+      flush_cache();
+      repair_end("rebuild_count");
+    endtask
+
+    // unneeded_drain: every entry is live with one dirty line. A load
+    // through a new page finds no free entry and asks for a reallocation,
+    // and a partial store hit through page Q follows two edges later. A
+    // snoop of V, the last line of page R, frees R's entry, and a WRITE_ACK
+    // wakes the load so that it takes that entry before the walk starts.
+    // The reallocation is then no longer needed. The snoop and the
+    // WRITE_ACK are swept over a few edges around the load's decision.
+    //
+    // Q and R take the entries of the two reallocations that set the trial
+    // up, so the next victim in turn is neither of them. The second
+    // reallocation's write-back gives the WRITE_ACK.
+    task unneeded_drain_trial(int depth, int snoop_edge, int ack_edge, output bit walked);
+      xlat_t q = xl(1, 'h3E);
+      xlat_t r = xl(1, 'h3F);
+      line_addr_t s0 = line_at(40, 'hC80);
+      line_addr_t v = line_at(42, 'hC80);
+      line_addr_t loaded = line_at(43, 'hC80);
+      line_addr_t held;
+      int drains;
+      int walk_first = -1;
+      int walk_last;
+      bit [7:0] id;
+      bit [7:0] load_id;
+      bit [7:0] store_id;
+      longint mark;
+      longint read_line;
+      longint latency;
+
+      // full table, then Q and R
+      flush_cache();
+      wait_quiet();
+      drains = model.drains_seen;
+      for (int k = 0; k < depth; k++)
+        void'(store_full(line_at(k, 'hC80), xl(1, 'h100 + k)));
+      wait_quiet();
+      void'(store_full(s0, q));
+      wait_quiet();
+      void'(store_full(line_at(41, 'hC80), q));
+      wait_quiet();
+      for (int k = 0; k < depth; k++)
+        hold_ack[line_at(k, 'hC80)] = 1;
+      mark = cycle;
+      id = store_full(v, r);
+      wait_response(id);
+      if (model.drains_seen != drains + 2 || model.last_drain.vpn < 'h100 || model.last_drain.vpn >= 'h100 + depth)
+        bench_fail($sformatf("unneeded_drain: bench fault, %0d drains while the table was set up, expected 2",
+                             model.drains_seen - drains));
+      held = line_at(int'(model.last_drain.vpn - 'h100), 'hC80);
+      hold_ack.delete();
+      hold_ack[held] = 1;
+      if (!last_write_line_edge.exists(held) || last_write_line_edge[held] <= mark)
+        bench_fail("unneeded_drain: bench fault, no write-back of the drained line");
+      wait_edges(8);
+
+      // the trial
+      drains = model.drains_seen;
+      tag_reads_restart();
+      tag_read_logging = 1;
+      for (int step = -4; step <= 12; step++) begin
+        if (step == 0)
+          load_id = load(loaded, xl(1, 'h19));
+        if (step == 2)
+          store_id = store(s0, q, rand_line(), 64'h00FF_00FF_00FF_00FF);
+        if (step == snoop_edge)
+          snoop(v);
+        if (step == ack_edge)
+          hold_ack.delete(held);
+        @(edge_done);
+      end
+      wait_quiet();
+      tag_read_logging = 0;
+
+      // A walk starts with 32 reads in a row, which nothing else here
+      // makes. A fill or snoop that takes a slot from it leaves a short gap.
+      for (int k = 0; k + 31 < tag_read_log.size() && walk_first < 0; k++)
+        if (tag_read_log[k + 31] == tag_read_log[k] + 31)
+          walk_first = k;
+      walked = walk_first >= 0;
+      walk_last = walk_first;
+      while (walked && walk_last + 1 < tag_read_log.size() && tag_read_log[walk_last + 1] <= tag_read_log[walk_last] + 3)
+        walk_last++;
+
+      // edges from the load's acceptance
+      read_line = last_read_line_edge[loaded] - accept_edge[load_id];
+      latency = response_edge[store_id] - accept_edge[store_id];
+      if (accept_edge[store_id] != accept_edge[load_id] + 2 ||
+          last_snoop_accept_edge != accept_edge[load_id] + snoop_edge ||
+          model.line(held).last_ack_cycle != accept_edge[load_id] + ack_edge)
+        bench_fail($sformatf("unneeded_drain: bench fault, store at edge %0d, snoop at edge %0d and WRITE_ACK at edge %0d, expected 2, %0d and %0d",
+                             accept_edge[store_id] - accept_edge[load_id], last_snoop_accept_edge - accept_edge[load_id],
+                             model.line(held).last_ack_cycle - accept_edge[load_id], snoop_edge, ack_edge));
+      if (walked)
+        $display("unneeded_drain: snoop at edge %0d, WRITE_ACK at edge %0d: walk up to edge %0d, READ_LINE of the load at edge %0d, store answered at edge %0d",
+                 snoop_edge, ack_edge, tag_read_log[walk_last] - accept_edge[load_id], read_line, latency + 2);
+      else
+        $display("unneeded_drain: snoop at edge %0d, WRITE_ACK at edge %0d: no walk, READ_LINE of the load at edge %0d, store answered at edge %0d",
+                 snoop_edge, ack_edge, read_line, latency + 2);
+      // A load that waited for the walk issues after it.
+      if (walked && read_line < tag_read_log[walk_last] - accept_edge[load_id])
+        bench_fail($sformatf("unneeded_drain: snoop at edge %0d, WRITE_ACK at edge %0d: the load took an entry (READ_LINE at edge %0d), yet a reallocation walk ran up to edge %0d and drained page %h",
+                             snoop_edge, ack_edge, read_line, tag_read_log[walk_last] - accept_edge[load_id],
+                             model.last_drain.vpn));
+      if (!walked && model.drains_seen != drains)
+        bench_fail($sformatf("unneeded_drain: snoop at edge %0d, WRITE_ACK at edge %0d: write-back of a line of page %h with no walk",
+                             snoop_edge, ack_edge, model.last_drain.vpn));
+      if (!walked && latency > 16)
+        bench_fail($sformatf("unneeded_drain: snoop at edge %0d, WRITE_ACK at edge %0d: store answered %0d edges after acceptance with no walk",
+                             snoop_edge, ack_edge, latency));
+    endtask
+
+    task repair_unneeded_drain();
+      int walks = 0;
+      int trials = 0;
+      bit walked;
+
+      repair_start("unneeded_drain");
+      find_table_depth("unneeded_drain");
+      $display("unneeded_drain: translation table of %0d entries", table_depth);
+      model.drain_inference = 1;
+      for (int snoop_edge = -2; snoop_edge <= 2; snoop_edge++)
+        for (int ack_edge = -1; ack_edge <= 1; ack_edge++) begin
+          unneeded_drain_trial(table_depth, snoop_edge, ack_edge, walked);
+          trials++;
+          walks += walked;
+        end
+      // both sides of the window
+      if (walks == 0 || walks == trials)
+        bench_fail($sformatf("unneeded_drain: bench fault, %0d of %0d trials walked", walks, trials));
+      flush_cache();
+      model.drain_inference = 0;
+      repair_end("unneeded_drain");
+    endtask
+
+    task run_repairs();
+      void'($value$plusargs("case=%s", only_case));
+      model.exact = 1;
+      host_latency_min = 2;
+      host_latency_max = 8;
+      host_req_ready_percent = 100;
+      dev_gap_max = 0;
+      way_disable_write(0);
+      csr_write(CSR_CONTROL, 32'h2);
+      model.clear_counters();
+      if (chosen("pointer_move"))
+        repair_pointer_move();
+      if (chosen("stale_words"))
+        repair_stale_words();
+      if (chosen("rebuild_count"))
+        repair_rebuild_count();
+      if (chosen("unneeded_drain"))
+        repair_unneeded_drain();
+      finish_run(1);
+    endtask
   endclass
 
   // +test may name several runs, separated by commas, which then follow
@@ -5678,6 +6036,7 @@
       "model_cases": seq.run_model_cases();
       "review_cases": seq.run_review_cases();
       "way_disable": seq.run_way_disable();
+      "repairs": seq.run_repairs();
       default: abort_run($sformatf("no run named %s", test_name));
     endcase
   endtask
