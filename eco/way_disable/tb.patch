diff -ru a/design.json b/design.json
--- a/design.json	2026-12-21 08:55:39.350193392 +0000
+++ b/design.json	2026-12-21 08:55:39.358233362 +0000
@@ -69,7 +69,7 @@
       "+test=tag_ecc",
       "+test=resets",
       "+test=random +seed=1",
-      "+test=model_cases,review_cases"
+      "+test=model_cases,review_cases,way_disable"
     ]
   },
   "spec": "doc/specification.rst",
diff -ru a/tb/guadiana_ioc_tb.sv b/tb/guadiana_ioc_tb.sv
--- a/tb/guadiana_ioc_tb.sv	2026-12-21 08:55:39.352917892 +0000
+++ b/tb/guadiana_ioc_tb.sv	2026-12-21 08:55:39.359065339 +0000
@@ -20,7 +20,8 @@
   localparam bit [7:0] CSR_UNCORRECTABLE_COUNT = 8'h28;
   localparam bit [7:0] CSR_DROPPED_RESPONSE_COUNT = 8'h2C;
   localparam bit [7:0] CSR_LOST_STORE_COUNT = 8'h30;
-  localparam bit [31:0] ID_VALUE = 32'h494F_4301;
+  localparam bit [7:0] CSR_WAY_DISABLE = 8'h34;
+  localparam bit [31:0] ID_VALUE = 32'h494F_4302;
 
   localparam longint RUN_LIMIT = 60000;
   localparam int STALL_LIMIT = 4000;
@@ -268,8 +269,9 @@
   // +trace prints every transfer
   bit trace = '0;
 
-  // watchdog
+  // watchdog, from the start of each run of the simulation
   longint last_progress = 0;
+  longint run_start = 0;
   bit random_traffic = '0;
 
   function automatic void bench_fail(string message);
@@ -361,7 +363,7 @@
     prev_snp_rsp_status = host_snp_rsp_status;
 
     // watchdog
-    if (cycle > RUN_LIMIT)
+    if (cycle - run_start > RUN_LIMIT)
       abort_run($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
     if (!agents_idle() && cycle - last_progress > STALL_LIMIT)
       abort_run($sformatf("watchdog: no transfer for %0d cycles with work open", STALL_LIMIT));
@@ -680,6 +682,8 @@
   realtime csr_req_high_time = 0.0;
   longint csr_req_low_edge = -1;
   bit reg_window = '0;
+  longint csr_req_rise_cycle = -1;
+  longint csr_ack_rise_cycle = -1;
 
   always @(posedge reg_clk) begin
     reg_cycle = reg_cycle + 1;
@@ -694,6 +698,10 @@
     reg_window = reg_pin_low || reg_cycle <= reg_edge_m + 2;
     csr_ack_seen = csr_ack;
     csr_rdata_seen = csr_rdata;
+    if (csr_req && !prev_csr_req)
+      csr_req_rise_cycle = cycle;
+    if (csr_ack && !prev_csr_ack)
+      csr_ack_rise_cycle = cycle;
 
     if (reg_window) begin
       if (reg_cycle >= reg_edge_k + 3 && {csr_ack, csr_rdata} !== 33'd0)
@@ -1072,7 +1080,8 @@
       csr_expect(CSR_ID, ID_VALUE, "ID");
       csr_write(CSR_ID, 32'hFFFF_FFFF);
       csr_expect(CSR_ID, ID_VALUE, "ID after a write");
-      csr_expect(8'h34, 0, "unlisted address 0x34");
+      csr_expect(CSR_WAY_DISABLE, 0, "WAY_DISABLE");
+      csr_expect(8'h38, 0, "unlisted address 0x38");
       csr_expect(8'hFC, 0, "unlisted address 0xFC");
       csr_expect(8'h01, 0, "misaligned address 0x01");
       csr_expect(8'h05, 0, "misaligned address 0x05");
@@ -4724,11 +4733,904 @@
       finish_run(1);
     endtask
 
+    // ---------------------------------------------------------------
+    // test=way_disable
+    // ---------------------------------------------------------------
+
+    task way_disable_write(bit [31:0] value);
+      csr_write(CSR_WAY_DISABLE, value);
+      model.way_disable_write(value);
+    endtask
+
+    task way_disable_expect(string name);
+      csr_expect(CSR_WAY_DISABLE, model.way_disable_read(), name);
+    endtask
+
+    int case_errors;
+
+    // The watchdog counts from the last transfer, and a case of register
+    // accesses alone makes none.
+    task case_start(string name);
+      case_errors = model.errors;
+      last_progress = cycle;
+      $display("way_disable case %s: starts in cycle %0d", name, cycle);
+    endtask
+
+    // Every message the model expects has been sent, and the counters agree.
+    task case_end(string name);
+      wait_quiet();
+      model.check_expectations_met($sformatf("at the end of case %s", name));
+      csr_expect(CSR_HIT_COUNT, model.predicted_hits, {name, ": HIT_COUNT"});
+      csr_expect(CSR_MISS_COUNT, model.predicted_misses, {name, ": MISS_COUNT"});
+      csr_expect(CSR_WRITEBACK_COUNT, model.write_lines, {name, ": WRITEBACK_COUNT"});
+      if (model.errors == case_errors)
+        $display("way_disable case %s: passed", name);
+      else
+        $display("way_disable case %s: FAILED with %0d errors", name, model.errors - case_errors);
+    endtask
+
+    function int enabled_invalid_ways(int set);
+      int count = 0;
+      for (int w = 0; w < 4; w++)
+        if (!model.cache.ways_off[w] && !model.cache.valid[set][w])
+          count++;
+      return count;
+    endfunction
+
+    // Full-line stores of new lines into the free enabled ways of a set
+    // write nothing back, and one more evicts exactly one dirty line. The
+    // lines already in the enabled ways must be dirty for the eviction to
+    // show.
+    task fill_past_capacity(string name, int set, longint tag_base, xlat_t page);
+      int free = enabled_invalid_ways(set);
+      int written;
+      bit [7:0] ids[$];
+      for (int w = 0; w < 4; w++)
+        if (!model.cache.ways_off[w] && model.cache.valid[set][w] && !model.cache.dirty[set][w])
+          bench_fail($sformatf("%s: bench fault, way %0d of set %0d holds a clean line", name, w, set));
+      written = host_sent_write_lines;
+      for (int k = 0; k < free; k++)
+        void'(store_full(line_at(set, tag_base + k), page));
+      wait_quiet();
+      if (host_sent_write_lines != written)
+        bench_fail($sformatf("%s: %0d new lines in the %0d free enabled ways of set %0d wrote %0d lines back, expected none",
+                             name, free, free, set, host_sent_write_lines - written));
+      written = host_sent_write_lines;
+      void'(store_full(line_at(set, tag_base + free), page));
+      wait_quiet();
+      if (host_sent_write_lines != written + 1)
+        bench_fail($sformatf("%s: line %0d of set %0d with %0d ways enabled wrote %0d lines back, expected 1",
+                             name, free + 1, set, model.cache.enabled_ways(), host_sent_write_lines - written));
+
+      // the lines the model keeps still hit
+      for (int w = 0; w < 4; w++)
+        if (!model.cache.ways_off[w] && model.cache.valid[set][w])
+          ids.push_back(load(model.cache.tags[set][w], page));
+      wait_quiet();
+      foreach (ids[i])
+        if (response_edge[ids[i]] - accept_edge[ids[i]] != 5)
+          bench_fail($sformatf("%s: load of a kept line of set %0d answered %0d edges after acceptance, not a hit",
+                               name, set, response_edge[ids[i]] - accept_edge[ids[i]]));
+    endtask
+
+    task expect_hits(string name, line_addr_t lines[$], xlat_t page);
+      bit [7:0] ids[$];
+      foreach (lines[i])
+        ids.push_back(load(lines[i], page));
+      wait_quiet();
+      foreach (ids[i])
+        if (response_edge[ids[i]] - accept_edge[ids[i]] != 5)
+          bench_fail($sformatf("%s: load of line %h answered %0d edges after acceptance, not a hit",
+                               name, lines[i], response_edge[ids[i]] - accept_edge[ids[i]]));
+    endtask
+
+    // wd_register: reset value, read-back, the ignored all-ones write,
+    // reserved bits and the new ID
+    task wd_register();
+      bit [31:0] values[$] = '{32'h0000_0100, 32'h0000_0200, 32'h0000_0400, 32'h0000_0800, 32'hFFFF_FEFF,
+                               32'hFFFF_FFFF, 32'h0000_0700, 32'hFFFF_F5FF, 32'h1234_5A67, 32'hFFFF_FFFF,
+                               32'h0000_0F00, 32'hF0F0_FFFF, 32'h0000_00FF, 32'h0000_0300, 32'hFFFF_F0FF};
+      case_start("wd_register");
+      csr_expect(CSR_ID, ID_VALUE, "wd_register: ID");
+      way_disable_expect("wd_register: WAY_DISABLE out of reset");
+      foreach (values[i]) begin
+        way_disable_write(values[i]);
+        way_disable_expect($sformatf("wd_register: WAY_DISABLE after writing %h", values[i]));
+      end
+
+      // neighbours: CONTROL and misaligned or unlisted addresses
+      way_disable_write(32'h0000_0A00);
+      csr_write(CSR_CONTROL, 32'h0000_0F00);
+      csr_expect(CSR_CONTROL, 32'h0000_0F00, "wd_register: CONTROL injection fields");
+      way_disable_expect("wd_register: WAY_DISABLE after a CONTROL write");
+      csr_write(CSR_CONTROL, 32'h2);
+      model.clear_counters();
+      way_disable_expect("wd_register: WAY_DISABLE after COUNTER_CLEAR");
+      csr_write(8'h35, 32'h0000_0500);
+      csr_write(8'h38, 32'h0000_0500);
+      way_disable_expect("wd_register: WAY_DISABLE after writes to 0x35 and 0x38");
+      csr_expect(8'h35, 0, "wd_register: misaligned address 0x35");
+      csr_expect(8'h38, 0, "wd_register: unlisted address 0x38");
+      csr_expect(CSR_CONTROL, 0, "wd_register: CONTROL");
+      way_disable_write(0);
+      way_disable_expect("wd_register: WAY_DISABLE cleared");
+      case_end("wd_register");
+    endtask
+
+    // wd_masks: under each allowed mask, a random walk of misses, hits,
+    // partial stores, snoops and held fills in one set. The set starts
+    // with four lines, two of them then removed by snoops so that rule 1
+    // must pass over an invalid disabled way where the mask has one.
+    // Every victim shows in the model's host messages, hit counts or a
+    // later hit or miss.
+    task wd_mask_walk(int mask);
+      int set = 16 + mask;
+      line_addr_t pool[8];
+      xlat_t page = xl(40, 'h500);
+      int lowest_off = -1;
+      int highest_on = -1;
+      int pick;
+      longint mark;
+
+      foreach (pool[j])
+        pool[j] = line_at(set, 'hF00 + 8 * mask + j);
+      way_disable_write(0);
+      for (int j = 0; j < 4; j++)
+        if (j % 2)
+          void'(load(pool[j], page));
+        else
+          void'(store_full(pool[j], page));
+      wait_quiet();
+      for (int w = 3; w >= 0; w--)
+        if (mask[w])
+          lowest_off = w;
+      for (int w = 0; w < 4; w++)
+        if (!mask[w])
+          highest_on = w;
+      if (lowest_off >= 0)
+        snoop(line_in_way(set, lowest_off), 0, rand_mask());
+      snoop(line_in_way(set, highest_on), 0, rand_mask());
+      wait_quiet();
+
+      way_disable_write(mask << 8);
+      way_disable_expect($sformatf("wd_masks: WAY_DISABLE with mask %b", mask[3:0]));
+      for (int step = 0; step < 24; step++) begin
+        line_addr_t a = pool[rand_range(0, 7)];
+        pick = rand_range(0, 11);
+        case (pick)
+          0, 1, 2: void'(store_full(a, page));
+          3, 4, 5: void'(load(a, page));
+          6: void'(store(a, page, rand_line(), rand_mask()));
+          7: snoop(a, 0, rand_mask());
+          default: begin
+            // a load miss held pending, then misses behind it
+            line_addr_t held = a;
+            for (int j = 0; j < 8 && model.cache.lookup(held) >= 0; j++)
+              held = pool[(rand_range(0, 7) + j) % 8];
+            if (model.cache.lookup(held) < 0) begin
+              hold_fill[held] = 1;
+              mark = cycle;
+              void'(load(held, page));
+              wait_read_line(held, mark);
+              for (int j = 0; j < 1 + pick % 2; j++) begin
+                line_addr_t b = pool[rand_range(0, 7)];
+                if (b != held)
+                  void'(store_full(b, page));
+              end
+              wait_edges(30);
+              hold_fill.delete(held);
+            end
+          end
+        endcase
+        wait_quiet();
+      end
+      foreach (pool[j])
+        void'(load(pool[j], page));
+      wait_quiet();
+    endtask
+
+    // victim decisions of the model: rule 1, 2 and 3, invalid disabled ways
+    // passed over, steered halves and ways, misses left waiting
+    function void victim_counts(output int counts [7]);
+      counts = '{model.victim_rule_count[1], model.victim_rule_count[2], model.victim_rule_count[3],
+                 model.skipped_invalid_count, model.steered_half_count, model.steered_way_count,
+                 model.waits_all_pending};
+    endfunction
+
+    int counts_at_start [7];
+    int counts_before [7];
+    int counts_after [7];
+
+    task wd_masks();
+      case_start("wd_masks");
+      victim_counts(counts_at_start);
+      for (int mask = 0; mask < 15; mask++) begin
+        victim_counts(counts_before);
+        wd_mask_walk(mask);
+        model.check_expectations_met($sformatf("at the end of mask %b", mask[3:0]));
+        csr_expect(CSR_HIT_COUNT, model.predicted_hits, $sformatf("wd_masks: HIT_COUNT after mask %b", mask[3:0]));
+        csr_expect(CSR_MISS_COUNT, model.predicted_misses, $sformatf("wd_masks: MISS_COUNT after mask %b", mask[3:0]));
+        victim_counts(counts_after);
+        $display("wd_masks: mask %b, victims by rule 1 %0d, 2 %0d, 3 %0d, invalid disabled ways passed %0d, halves steered %0d, ways steered %0d, misses waiting %0d",
+                 mask[3:0], counts_after[0] - counts_before[0], counts_after[1] - counts_before[1],
+                 counts_after[2] - counts_before[2], counts_after[3] - counts_before[3],
+                 counts_after[4] - counts_before[4], counts_after[5] - counts_before[5],
+                 counts_after[6] - counts_before[6]);
+      end
+      way_disable_write(0);
+
+      // every kind of decision met at least once
+      victim_counts(counts_after);
+      $display("wd_masks: all masks, victims by rule 1 %0d, 2 %0d, 3 %0d, invalid disabled ways passed %0d, halves steered %0d, ways steered %0d, misses waiting %0d",
+               counts_after[0] - counts_at_start[0], counts_after[1] - counts_at_start[1],
+               counts_after[2] - counts_at_start[2], counts_after[3] - counts_at_start[3],
+               counts_after[4] - counts_at_start[4], counts_after[5] - counts_at_start[5],
+               counts_after[6] - counts_at_start[6]);
+      foreach (counts_after[i])
+        if (counts_after[i] == counts_at_start[i])
+          bench_fail("wd_masks: bench fault, the walks left a kind of victim decision untried");
+      case_end("wd_masks");
+    endtask
+
+    // wd_disabled_lines: lines held in ways that are then disabled hit,
+    // take store hits, answer snoops, hand over to another translation and
+    // are written back by a shootdown's walk and by a flush, and no miss
+    // evicts them.
+    task wd_disabled_lines();
+      xlat_t page_a = xl(44, 'h100);
+      xlat_t page_b = xl(44, 'h101);
+      line_addr_t a[4];
+      line_addr_t b[4];
+      line_addr_t c[4];
+      longint mark;
+      int prior;
+
+      case_start("wd_disabled_lines");
+      way_disable_write(0);
+      foreach (a[w]) begin
+        a[w] = line_at(32, 'hF80 + w);
+        b[w] = line_at(33, 'hF80 + w);
+        c[w] = line_at(31, 'hF80 + w);
+        void'(store_full(c[w], page_a));
+      end
+      void'(store_full(a[0], page_a));
+      void'(load(a[1], page_a));
+      void'(store_full(a[2], page_b));
+      void'(store(a[3], page_b, rand_line(), rand_mask()));
+      void'(load(b[0], page_a));
+      void'(store_full(b[1], page_b));
+      void'(load(b[2], page_a));
+      void'(store_full(b[3], page_a));
+      wait_quiet();
+      for (int w = 0; w < 4; w++)
+        if (model.cache.lookup(a[w]) != w || model.cache.lookup(b[w]) != w || model.cache.lookup(c[w]) != w)
+          bench_fail($sformatf("wd_disabled_lines: bench fault, way %0d of sets 31 to 33 holds another line", w));
+
+      way_disable_write(32'h0000_0600);
+      expect_hits("wd_disabled_lines", '{a[1], a[2], b[1], b[2]}, page_a);
+      void'(store_full(a[1], page_a));
+      wait_quiet();
+
+      // misses take only ways 0 and 3
+      mark = cycle;
+      for (int k = 0; k < 6; k++)
+        void'(store_full(line_at(32, 'hF90 + k), page_a));
+      wait_quiet();
+      foreach (a[w])
+        if ((w == 1 || w == 2) && last_write_line_edge.exists(a[w]) && last_write_line_edge[a[w]] > mark)
+          bench_fail($sformatf("wd_disabled_lines: line %h of disabled way %0d evicted by a miss", a[w], w));
+      expect_hits("wd_disabled_lines", '{a[1], a[2]}, page_a);
+
+      // snoops: the dirty line goes as SNOOP_WRITE, the clean one answers
+      mark = cycle;
+      snoop(a[1], 0, rand_mask());
+      wait_quiet();
+      if (last_snoop_write_edge <= mark)
+        bench_fail("wd_disabled_lines: no SNOOP_WRITE for the dirty line of disabled way 1");
+      mark = cycle;
+      snoop(b[2], 0, rand_mask());
+      wait_quiet();
+      if (last_snoop_answer_edge <= mark)
+        bench_fail("wd_disabled_lines: no snoop response for the clean line of disabled way 2");
+
+      // the snooped lines come back into enabled ways
+      void'(load(a[1], page_a));
+      void'(load(b[2], page_a));
+      wait_quiet();
+      if (model.cache.lookup(a[1]) == 1 || model.cache.lookup(b[2]) == 2)
+        bench_fail("wd_disabled_lines: bench fault, the model put a line into a disabled way");
+
+      // a store through another translation hands the dirty line of way 2
+      // over, and its miss takes an enabled way
+      mark = cycle;
+      void'(store(a[2], page_a, rand_line(), rand_mask()));
+      wait_quiet();
+      if (!last_write_line_edge.exists(a[2]) || last_write_line_edge[a[2]] <= mark)
+        bench_fail("wd_disabled_lines: line of disabled way 2 not written back by its hand-over");
+
+      // a shootdown's walk writes back the dirty line of disabled way 1
+      prior = model.shootdowns_acked;
+      mark = cycle;
+      model.predict_walk(0, 44, 'h101, 0);
+      shootdown(44, 'h101, 0);
+      wait_shootdowns(prior + 1);
+      wait_quiet();
+      if (!last_write_line_edge.exists(b[1]) || last_write_line_edge[b[1]] <= mark)
+        bench_fail("wd_disabled_lines: line of disabled way 1 not written back by the shootdown's walk");
+
+      // a flush writes back the dirty lines of the disabled ways, one of
+      // them just stored to
+      void'(store_full(line_at(33, 'hF88), page_a));
+      void'(load(line_at(33, 'hF89), page_a));
+      void'(store_full(c[2], page_a));
+      wait_quiet();
+      mark = cycle;
+      flush_cache();
+      wait_quiet();
+      for (int w = 1; w < 3; w++)
+        if (!last_write_line_edge.exists(c[w]) || last_write_line_edge[c[w]] <= mark)
+          bench_fail($sformatf("wd_disabled_lines: line %h of disabled way %0d not written back by the flush", c[w], w));
+      way_disable_write(0);
+      case_end("wd_disabled_lines");
+    endtask
+
+    // wd_flush_empties: WAY_DISABLE then FLUSH. The old lines of the
+    // disabled ways miss afterwards, and the set holds only as many new
+    // lines as it has enabled ways.
+    task wd_flush_empties();
+      xlat_t page = xl(44, 'h200);
+      bit [3:0] masks[3] = '{4'b0001, 4'b0101, 4'b1110};
+      line_addr_t old[$];
+      int read_lines;
+
+      case_start("wd_flush_empties");
+      foreach (masks[m]) begin
+        int set = 34 + m;
+        way_disable_write(0);
+        for (int w = 0; w < 4; w++)
+          void'(store_full(line_at(set, 'hFA0 + 4 * m + w), page));
+        wait_quiet();
+        way_disable_write({20'd0, masks[m], 8'd0});
+        flush_cache();
+        wait_quiet();
+        fill_past_capacity($sformatf("wd_flush_empties mask %b", masks[m]), set, 'hFB0 + 8 * m, page);
+
+        // the lines of the disabled ways left with the flush
+        old.delete();
+        for (int w = 0; w < 4; w++)
+          if (masks[m][w])
+            old.push_back(line_at(set, 'hFA0 + 4 * m + w));
+        read_lines = host_sent_read_lines;
+        foreach (old[i])
+          void'(load(old[i], page));
+        wait_quiet();
+        if (host_sent_read_lines - read_lines != old.size())
+          bench_fail($sformatf("wd_flush_empties: %0d READ_LINE for the %0d lines of disabled ways after the flush",
+                               host_sent_read_lines - read_lines, old.size()));
+      end
+      way_disable_write(0);
+      case_end("wd_flush_empties");
+    endtask
+
+    // wd_write_in_flush: WAY_DISABLE written while a flush waits for a
+    // WRITE_ACK. Requests sent after the write wait for the flush and then
+    // allocate under the new value.
+    task wd_write_in_flush();
+      xlat_t page = xl(44, 'h300);
+      line_addr_t held_line = line_at(43, 'hFC3);
+      bit [7:0] ids[$];
+      bit [31:0] value;
+      int written;
+
+      case_start("wd_write_in_flush");
+      way_disable_write(0);
+      for (int set = 40; set < 44; set++)
+        for (int w = 0; w < 4; w++)
+          void'(store_full(line_at(set, 'hFC0 + w), page));
+      wait_quiet();
+      hold_ack[held_line] = 1;
+      model.predict_walk(1, 0, 0, 0);
+      csr_access(1, CSR_CONTROL, 32'h1, value, 1);
+      way_disable_write(32'h0000_0900);
+      csr_expect(CSR_STATUS, 32'h1, "wd_write_in_flush: STATUS after the WAY_DISABLE write", 32'h1);
+      written = host_sent_write_lines;
+      for (int k = 0; k < 3; k++)
+        ids.push_back(store_full(line_at(44, 'hFD0 + k), page));
+      wait_edges(40);
+      foreach (ids[i])
+        if (response_edge[ids[i]] >= 0)
+          bench_fail($sformatf("wd_write_in_flush: request ID %0d answered during the flush", ids[i]));
+      hold_ack.delete();
+      poll_flush_end();
+      wait_quiet();
+      way_disable_expect("wd_write_in_flush: WAY_DISABLE after the flush");
+
+      // two enabled ways: the third line evicts one of the first two
+      if (!last_write_line_edge.exists(line_at(44, 'hFD0)) && !last_write_line_edge.exists(line_at(44, 'hFD1)))
+        bench_fail("wd_write_in_flush: three lines in set 44 with two ways enabled wrote nothing back");
+      way_disable_write(0);
+      case_end("wd_write_in_flush");
+    endtask
+
+    // wd_write_in_shootdown: WAY_DISABLE written while a shootdown waits
+    // for the WRITE_ACK of its walk. Requests outside the range, sent after
+    // the write, are served before the acknowledge under the new value.
+    task wd_write_in_shootdown();
+      xlat_t in_page = xl(45, 'h600);
+      xlat_t out_page = xl(45, 'h700);
+      line_addr_t s[4];
+      bit [7:0] ids[$];
+      longint mark;
+      int prior;
+
+      case_start("wd_write_in_shootdown");
+      way_disable_write(0);
+      foreach (s[w])
+        s[w] = line_at(45, 'hFE0 + w);
+      void'(store_full(s[0], out_page));
+      void'(store_full(s[1], in_page));
+      void'(store_full(s[2], out_page));
+      void'(store_full(s[3], out_page));
+      wait_quiet();
+      hold_ack[s[1]] = 1;
+      prior = model.shootdowns_acked;
+      mark = cycle;
+      model.predict_walk(0, 45, 'h600, 0);
+      shootdown(45, 'h600, 0);
+      wait_write_line(s[1], mark);
+      way_disable_write(32'h0000_0300);
+      csr_expect(CSR_STATUS, 32'h2, "wd_write_in_shootdown: STATUS after the WAY_DISABLE write", 32'h2);
+
+      // way 1, emptied by the walk, is disabled, so the misses take ways 2 and 3
+      ids.push_back(store_full(line_at(45, 'hFE8), out_page));
+      ids.push_back(load(s[0], out_page));
+      ids.push_back(store_full(line_at(45, 'hFE9), out_page));
+      wait_edges(120);
+      foreach (ids[i])
+        if (response_edge[ids[i]] < 0)
+          bench_fail($sformatf("wd_write_in_shootdown: request ID %0d outside the range not answered during the shootdown", ids[i]));
+      if (model.shootdowns_acked != prior)
+        bench_fail("wd_write_in_shootdown: shootdown acknowledged before the WRITE_ACK of its walk");
+      hold_ack.delete();
+      wait_shootdowns(prior + 1);
+      wait_quiet();
+      way_disable_expect("wd_write_in_shootdown: WAY_DISABLE after the acknowledge");
+      expect_hits("wd_write_in_shootdown", '{s[0]}, out_page);
+      void'(load(s[1], out_page));
+      wait_quiet();
+      way_disable_write(0);
+      case_end("wd_write_in_shootdown");
+    endtask
+
+    // Depth of the translation table: after a flush, pages one at a time
+    // until the first drain. The table is left empty by a flush.
+    int table_depth = -1;
+
+    task find_table_depth(string name);
+      int drains_before;
+      if (table_depth >= 0)
+        return;
+      flush_cache();
+      wait_quiet();
+      model.drain_inference = 1;
+      for (int p = 0; p < 40 && table_depth < 0; p++) begin
+        drains_before = model.drains_seen;
+        void'(store_full(line_at(96 + p % 32, 'hFF0 + p / 32), xl(46, 'h800 + p)));
+        wait_quiet();
+        if (model.drains_seen != drains_before)
+          table_depth = p;
+      end
+      model.drain_inference = 0;
+      if (table_depth < 16)
+        bench_fail($sformatf("%s: first drain with %0d pages placed", name, table_depth));
+      flush_cache();
+      wait_quiet();
+    endtask
+
+    // wd_write_in_realloc: WAY_DISABLE written during the walk of a
+    // reallocation. The request that asked for it was accepted before the
+    // write and goes to way 0 of an empty set under either value. The
+    // lines after the write see only ways 0 and 1.
+    task wd_write_in_realloc();
+      xlat_t page;
+      int depth;
+      int drains_before;
+      int walk_start = -1;
+      longint walk_first;
+      longint walk_last;
+
+      case_start("wd_write_in_realloc");
+      way_disable_write(0);
+      find_table_depth("wd_write_in_realloc");
+      depth = table_depth;
+      flush_cache();
+      wait_quiet();
+      model.drain_inference = 1;
+      for (int p = 0; p < depth; p++)
+        void'(store_full(line_at(96 + p % 32, 'hFF2 + p / 32), xl(46, 'h900 + p)));
+      wait_quiet();
+
+      // the request that needs an entry, and the write once the walk runs
+      page = xl(46, 'hA00);
+      drains_before = model.drains_seen;
+      tag_reads_restart();
+      tag_read_logging = 1;
+      void'(store_full(line_at(46, 'hFF4), page));
+      for (int waited = 0; waited < 400 && walk_start < 0; waited++) begin
+        @(edge_done);
+        if (tag_read_log.size() >= 8 && tag_read_log[tag_read_log.size() - 1] == tag_read_log[tag_read_log.size() - 8] + 7)
+          walk_start = tag_read_log.size() - 8;
+      end
+      way_disable_write(32'h0000_0C00);
+      wait_quiet();
+      tag_read_logging = 0;
+      if (model.drains_seen != drains_before + 1)
+        bench_fail($sformatf("wd_write_in_realloc: %0d drains for the new page, expected 1", model.drains_seen - drains_before));
+      if (walk_start < 0 || tag_read_log.size() < walk_start + 128) begin
+        bench_fail("wd_write_in_realloc: bench fault, no walk seen");
+      end else begin
+        walk_first = tag_read_log[walk_start];
+        walk_last = tag_read_log[walk_start + 127];
+        if (!(walk_first < csr_req_rise_cycle && csr_ack_rise_cycle < walk_last))
+          bench_fail($sformatf("wd_write_in_realloc: bench fault, write from cycle %0d to %0d, walk from %0d to %0d",
+                               csr_req_rise_cycle, csr_ack_rise_cycle, walk_first, walk_last));
+        $display("wd_write_in_realloc: walk of %0d pages' table from cycle %0d to %0d, write from cycle %0d to %0d",
+                 depth, walk_first, walk_last, csr_req_rise_cycle, csr_ack_rise_cycle);
+      end
+      model.drain_inference = 0;
+      way_disable_expect("wd_write_in_realloc: WAY_DISABLE after the drain");
+      fill_past_capacity("wd_write_in_realloc", 46, 'hFF5, page);
+      way_disable_write(0);
+      flush_cache();
+      case_end("wd_write_in_realloc");
+    endtask
+
+    // Misses through the keeper's page evict the one line of a set's way 0,
+    // and a new page then needs an entry. It is sent right behind the
+    // evicting miss, which it follows by one cycle into P2, or once the
+    // miss has finished.
+    task evict_then_new_page(string name, int set, xlat_t keeper, line_addr_t new_line, xlat_t new_page,
+                             bit right_behind);
+      line_addr_t old = model.cache.tags[set][0];
+      for (int k = 0; k < 3; k++)
+        void'(store_full(line_at(set, 'hE50 + k), keeper));
+      wait_quiet();
+      if (!model.cache.valid[set][0] || model.cache.victim(set) != 0)
+        bench_fail($sformatf("%s: bench fault, the next miss in set %0d keeps way 0", name, set));
+      tag_reads_restart();
+      tag_read_logging = 1;
+      void'(store_full(line_at(set, 'hE53), keeper));
+      if (!right_behind)
+        wait_quiet();
+      void'(store_full(new_line, new_page));
+      wait_quiet();
+      tag_read_logging = 0;
+      if (tag_read_log.size() >= 128 && right_behind)
+        bench_fail($sformatf("%s: a new page right behind the eviction of line %h, its page's only line, made %0d tag reads, expected no walk",
+                             name, old, tag_read_log.size()));
+      if (tag_read_log.size() >= 128 && !right_behind)
+        bench_fail($sformatf("%s: a new page after the eviction of line %h, its page's only line, made %0d tag reads, expected no walk",
+                             name, old, tag_read_log.size()));
+    endtask
+
+    // wd_entry_release: the translation table is filled with pages of one
+    // clean line each. Misses through the last page evict the line of
+    // every other page in turn, and a new page takes the freed entry with
+    // no walk, first sent right behind the evicting miss and then, for the
+    // new pages' own lines, after it. Then the line of one new page stays
+    // in way 0 while way 0 is disabled for misses in its set, so its page
+    // keeps its entry, and a new page sent right behind a hit on that line
+    // causes a walk. A walk shows as 128 tag reads or more, whether or not
+    // its entry still has lines.
+    task wd_entry_release();
+      xlat_t keeper;
+      line_addr_t kept;
+      int last;
+
+      case_start("wd_entry_release");
+      way_disable_write(0);
+      find_table_depth("wd_entry_release");
+      flush_cache();
+      wait_quiet();
+      model.drain_inference = 1;
+      last = table_depth - 1;
+      keeper = xl(47, 'hB00 + last);
+      for (int p = 0; p < table_depth; p++)
+        void'(load(line_at(96 + p, 'hE40), xl(47, 'hB00 + p)));
+      wait_quiet();
+      for (int p = 0; p < last; p++)
+        evict_then_new_page("wd_entry_release", 96 + p, keeper, line_at(p, 'hE60), xl(47, 'hC00 + p), 1);
+      for (int p = 0; p < last; p++)
+        evict_then_new_page("wd_entry_release", p, keeper, line_at(32 + p, 'hE60), xl(47, 'hD00 + p), 0);
+
+      // way 0 disabled for the misses in set 32
+      kept = line_at(32, 'hE60);
+      way_disable_write(32'h0000_0100);
+      for (int k = 0; k < 4; k++)
+        void'(store_full(line_at(32, 'hE70 + k), keeper));
+      wait_quiet();
+      way_disable_write(0);
+      if (model.cache.lookup(kept) != 0)
+        bench_fail("wd_entry_release: bench fault, the model moved the line of way 0");
+      tag_reads_restart();
+      tag_read_logging = 1;
+      void'(load(kept, xl(47, 'hD00)));
+      void'(store_full(line_at(126, 'hE60), xl(47, 'hE00)));
+      wait_quiet();
+      tag_read_logging = 0;
+      if (tag_read_log.size() < 128)
+        bench_fail($sformatf("wd_entry_release: a new page with the table full made %0d tag reads, expected a walk",
+                             tag_read_log.size()));
+      model.drain_inference = 0;
+      flush_cache();
+      case_end("wd_entry_release");
+    endtask
+
+    // wd_pending_wait: with one enabled way pending, a miss waits with
+    // every request behind it and completes after the fill. The disabled
+    // ways hold valid lines that are not pending and must not be taken.
+    task wd_pending_wait();
+      xlat_t page = xl(44, 'h400);
+      line_addr_t held_line;
+      line_addr_t other_line;
+      bit [7:0] miss_id;
+      bit [7:0] behind_id;
+      bit [7:0] hit_id;
+      longint mark;
+
+      case_start("wd_pending_wait");
+
+      // one enabled way
+      way_disable_write(0);
+      for (int w = 0; w < 4; w++)
+        void'(store_full(line_at(47, 'hE00 + w), page));
+      void'(store_full(line_at(48, 'hE00), page));
+      wait_quiet();
+      way_disable_write(32'h0000_0B00);
+      held_line = line_at(47, 'hE10);
+      hold_fill[held_line] = 1;
+      mark = cycle;
+      void'(load(held_line, page));
+      wait_read_line(held_line, mark);
+      hit_id = load(line_at(47, 'hE00), page);
+      miss_id = store_full(line_at(47, 'hE11), page);
+      behind_id = load(line_at(48, 'hE00), page);
+      wait_edges(50);
+      if (response_edge[hit_id] < 0)
+        bench_fail("wd_pending_wait: hit on disabled way 0 not answered while way 2 is pending");
+      if (response_edge[miss_id] >= 0 || response_edge[behind_id] >= 0)
+        bench_fail("wd_pending_wait: the miss to a set whose one enabled way is pending, or the request behind it, was answered");
+      hold_fill.delete(held_line);
+      wait_quiet();
+      if (response_edge[miss_id] <= last_fill_edge[held_line])
+        bench_fail("wd_pending_wait: miss answered before the fill of the pending way");
+
+      // two enabled ways, both pending, and the later fill frees its way first
+      way_disable_write(0);
+      for (int w = 0; w < 4; w++)
+        void'(store_full(line_at(49, 'hE00 + w), page));
+      wait_quiet();
+      way_disable_write(32'h0000_0600);
+      held_line = line_at(49, 'hE10);
+      other_line = line_at(49, 'hE11);
+      hold_fill[held_line] = 1;
+      hold_fill[other_line] = 1;
+      mark = cycle;
+      void'(load(held_line, page));
+      void'(load(other_line, page));
+      wait_read_line(other_line, mark);
+      miss_id = store_full(line_at(49, 'hE12), page);
+      wait_edges(40);
+      if (response_edge[miss_id] >= 0)
+        bench_fail("wd_pending_wait: the miss to a set whose two enabled ways are pending was answered");
+      hold_fill.delete(other_line);
+      wait_edges(40);
+      hold_fill.delete(held_line);
+      wait_quiet();
+      expect_hits("wd_pending_wait", '{line_at(49, 'hE01), line_at(49, 'hE02), line_at(49, 'hE12)}, page);
+      way_disable_write(0);
+      case_end("wd_pending_wait");
+    endtask
+
+    // wd_core_reset: a core reset in mid-traffic with ways disabled. The
+    // register reads 0 at the first access after it, and the first request
+    // offered after it is accepted at once into an empty cache with every
+    // way enabled.
+    task wd_core_reset();
+      xlat_t page = xl(44, 'h500);
+      bit [7:0] id;
+
+      case_start("wd_core_reset");
+      way_disable_write(32'h0000_0500);
+      model.exact = 0;
+      host_latency_min = 20;
+      host_latency_max = 60;
+      dev_gap_max = 2;
+      for (int i = 0; i < 50; i++) begin
+        line_addr_t a = line_at(rand_range(0, 3), 'hD80 + rand_range(0, 5));
+        case (rand_range(0, 3))
+          0, 1: void'(load(a, page));
+          2: void'(store(a, page, rand_line(), rand_mask()));
+          default: void'(store_full(a, page));
+        endcase
+      end
+      // fills held, so that tags are outstanding at the reset
+      hold_all_fills = 1;
+      wait_edges(120);
+      if (model.tracker.size() == 0)
+        bench_fail("wd_core_reset: bench fault, no tag outstanding before the core reset");
+      #0.3;
+      core_rst_n = 1'b0;
+      wait_edges(2);
+      hold_all_fills = 0;
+      model.exact = 1;
+      #50.2;
+      core_rst_n = 1'b1;
+      while (cycle < core_edge_m + 2)
+        @(edge_done);
+      host_latency_min = 2;
+      host_latency_max = 8;
+      dev_gap_max = 0;
+      id = store_full(line_at(50, 'hD90), page);
+      wait_accepted(id);
+      if (accept_edge[id] != core_edge_m + 3)
+        bench_fail($sformatf("wd_core_reset: request offered in the first cycle after the core reset accepted at edge m+%0d",
+                             accept_edge[id] - core_edge_m));
+      way_disable_expect("wd_core_reset: WAY_DISABLE at the first access after the core reset");
+      wait_quiet();
+      fill_past_capacity("wd_core_reset", 50, 'hD91, page);
+      case_end("wd_core_reset");
+    endtask
+
+    // wd_reset_integration: after a core reset the part writes WAY_DISABLE
+    // at the first access the block takes, and sends no device request
+    // until it is acknowledged. The first miss takes an enabled way.
+    task wd_reset_integration();
+      xlat_t page = xl(44, 'h600);
+
+      case_start("wd_reset_integration");
+      #0.4;
+      core_rst_n = 1'b0;
+      #41.7;
+      core_rst_n = 1'b1;
+      way_disable_write(32'h0000_0300);
+      if (csr_ack_rise_cycle < core_edge_m + 2 + 31)
+        bench_fail($sformatf("wd_reset_integration: WAY_DISABLE write acknowledged at edge m+%0d, before the wait after the core reset",
+                             csr_ack_rise_cycle - core_edge_m));
+      way_disable_expect("wd_reset_integration: WAY_DISABLE after the first write");
+      fill_past_capacity("wd_reset_integration", 51, 'hDA0, page);
+      case_end("wd_reset_integration");
+    endtask
+
+    // wd_reg_reset: a register-port reset alone, with misses in flight,
+    // leaves WAY_DISABLE as written.
+    task wd_reg_reset();
+      xlat_t page = xl(44, 'h700);
+
+      case_start("wd_reg_reset");
+      way_disable_write(32'h0000_0A00);
+      for (int k = 0; k < 6; k++)
+        void'(load(line_at(52 + k, 'hDB0), page));
+      @(reg_edge_done);
+      #1.1;
+      reg_rst_n = 1'b0;
+      #42.0;
+      reg_rst_n = 1'b1;
+      while (reg_cycle < reg_edge_m + 1)
+        @(reg_edge_done);
+      way_disable_expect("wd_reg_reset: WAY_DISABLE after the register reset");
+      wait_quiet();
+      fill_past_capacity("wd_reg_reset", 58, 'hDB0, page);
+      way_disable_write(0);
+      case_end("wd_reg_reset");
+    endtask
+
+    // wd_hit_stream: with ways 0 and 2 disabled, isolated load hits take 5
+    // cycles and a stream of load and full-line store hits is answered at
+    // one per cycle, over lines in enabled and disabled ways alike.
+    task wd_hit_stream();
+      xlat_t page = xl(44, 'h800);
+      line_addr_t lines[$];
+      int load_hit_cycles = 0;
+      int stream_hits = 0;
+      longint window_start;
+
+      case_start("wd_hit_stream");
+      way_disable_write(0);
+      for (int set = 64; set < 96; set++)
+        for (int w = 0; w < 4; w++) begin
+          pace();
+          lines.push_back(line_at(set, 'hDC0 + w));
+          void'(load(lines[lines.size() - 1], page));
+        end
+      wait_quiet();
+      way_disable_write(32'h0000_0500);
+
+      model.timing_start();
+      for (int i = 0; i < 8; i++) begin
+        bit [7:0] id = load(lines[rand_range(0, lines.size() - 1)], page);
+        wait_response(id);
+        if (response_edge[id] - accept_edge[id] > load_hit_cycles)
+          load_hit_cycles = int'(response_edge[id] - accept_edge[id]);
+        wait_edges(3);
+      end
+      dev_gap_max = 0;
+      response_log.delete();
+      logging_responses = 1;
+      for (int i = 0; i < 1100; i++) begin
+        line_addr_t a = lines[rand_range(0, lines.size() - 1)];
+        pace();
+        if (chance(50))
+          void'(load(a, page));
+        else
+          void'(store_full(a, page));
+      end
+      wait_quiet();
+      logging_responses = 0;
+      model.timing_stop();
+      window_start = response_log[0];
+      foreach (response_log[i])
+        if (response_log[i] < window_start + 1000)
+          stream_hits++;
+      $display("wd_hit_stream: ways 0 and 2 disabled, %0d hits answered in 1,000 cycles, load hit in %0d cycles",
+               stream_hits, load_hit_cycles);
+      if (stream_hits < 1000)
+        bench_fail($sformatf("wd_hit_stream: %0d hits answered in 1,000 cycles of the stream", stream_hits));
+      if (load_hit_cycles != 5)
+        bench_fail($sformatf("wd_hit_stream: load hit took %0d cycles, expected 5", load_hit_cycles));
+      way_disable_write(0);
+      case_end("wd_hit_stream");
+    endtask
+
+    // +case=NAME runs one case alone, for trying a case on its own
+    string only_case = "";
+
+    function bit chosen(string name);
+      return only_case == "" || only_case == name;
+    endfunction
+
+    task run_way_disable();
+      void'($value$plusargs("case=%s", only_case));
+      model.exact = 1;
+      host_latency_min = 2;
+      host_latency_max = 8;
+      host_req_ready_percent = 100;
+      dev_gap_max = 0;
+      csr_write(CSR_CONTROL, 32'h2);
+      model.clear_counters();
+      if (chosen("wd_register"))
+        wd_register();
+      if (chosen("wd_masks"))
+        wd_masks();
+      if (chosen("wd_disabled_lines"))
+        wd_disabled_lines();
+      if (chosen("wd_flush_empties"))
+        wd_flush_empties();
+      if (chosen("wd_write_in_flush"))
+        wd_write_in_flush();
+      if (chosen("wd_write_in_shootdown"))
+        wd_write_in_shootdown();
+      if (chosen("wd_write_in_realloc"))
+        wd_write_in_realloc();
+      if (chosen("wd_entry_release"))
+        wd_entry_release();
+      if (chosen("wd_pending_wait"))
+        wd_pending_wait();
+      if (chosen("wd_hit_stream"))
+        wd_hit_stream();
+      if (chosen("wd_reg_reset"))
+        wd_reg_reset();
+      if (chosen("wd_core_reset"))
+        wd_core_reset();
+      if (chosen("wd_reset_integration"))
+        wd_reset_integration();
+      finish_run(1);
+    endtask
   endclass
 
   // +test may name several runs, separated by commas, which then follow
   // each other in one simulation. Sign-off takes at most twelve runs, so
-  // design.json joins the two runs of directed cases into one.
+  // design.json joins the runs of directed cases into one.
   initial begin
     int seed;
     string tests[$];
@@ -4755,6 +5657,7 @@
     foreach (tests[i]) begin
       test_name = tests[i];
       runs_after = tests.size() - 1 - i;
+      run_start = cycle;
       run_one();
     end
   end
@@ -4774,6 +5677,7 @@
       "random": seq.run_random();
       "model_cases": seq.run_model_cases();
       "review_cases": seq.run_review_cases();
+      "way_disable": seq.run_way_disable();
       default: abort_run($sformatf("no run named %s", test_name));
     endcase
   endtask
diff -ru a/tb/ioc_ref_model.sv b/tb/ioc_ref_model.sv
--- a/tb/ioc_ref_model.sv	2026-12-21 08:55:39.353078262 +0000
+++ b/tb/ioc_ref_model.sv	2026-12-21 08:55:39.360919189 +0000
@@ -121,6 +121,8 @@
     int expect_status = -1;
     bit predicted;
     access_t access;
+    bit [3:0] ways_off;
+    bit counted_wait;
   endclass
 
   // One line as the device must see it. versions[k] is the line after
@@ -258,6 +260,17 @@
     xlat_t pointer [SETS][WAYS];
     bit [2:0] plru [SETS];
 
+    // WAY_DISABLE[11:8], one bit per way. clear() keeps it, as it is a
+    // register and not cache state.
+    bit [3:0] ways_off;
+
+    // how the last victim was found: rule 1 to 3, an invalid disabled way
+    // passed over, the half or the way turned away from a disabled one
+    int last_rule;
+    bit last_skipped_invalid;
+    bit last_steered_half;
+    bit last_steered_way;
+
     function void clear();
       for (int s = 0; s < SETS; s++) begin
         plru[s] = 3'b000;
@@ -298,20 +311,68 @@
       return plru[s][2] ? 3 : 2;
     endfunction
 
-    // The lowest invalid way, else the pseudo-LRU way, else the lowest way
-    // that is not pending. With all four pending the miss waits (-1).
-    function int victim(int s);
-      for (int w = 0; w < WAYS; w++)
-        if (!valid[s][w])
+    // The tree walk turned away from disabled ways: bit 0 picks the half
+    // unless both its ways are off, the half's bit the way unless it is off.
+    function int steered_way(int s, bit [3:0] off);
+      int half = plru[s][0];
+      int way;
+      last_steered_half = 0;
+      last_steered_way = 0;
+      if (off[2 * half] && off[2 * half + 1]) begin
+        half = 1 - half;
+        last_steered_half = 1;
+      end
+      way = 2 * half + (half ? plru[s][2] : plru[s][1]);
+      if (off[way]) begin
+        way = way ^ 1;
+        last_steered_way = 1;
+      end
+      return way;
+    endfunction
+
+    // The lowest invalid enabled way, else the steered pseudo-LRU way when
+    // it is not pending, else the lowest enabled way that is not pending.
+    // With every enabled way pending the miss waits (-1). A disabled way is
+    // never a victim.
+    function int victim_under(int s, bit [3:0] off);
+      int way;
+      last_rule = 0;
+      last_skipped_invalid = 0;
+      last_steered_half = 0;
+      last_steered_way = 0;
+      for (int w = 0; w < WAYS; w++) begin
+        if (!valid[s][w] && off[w])
+          last_skipped_invalid = 1;
+        if (!valid[s][w] && !off[w]) begin
+          last_rule = 1;
           return w;
-      if (!pending[s][plru_way(s)])
-        return plru_way(s);
+        end
+      end
+      way = steered_way(s, off);
+      if (!pending[s][way]) begin
+        last_rule = 2;
+        return way;
+      end
       for (int w = 0; w < WAYS; w++)
-        if (!pending[s][w])
+        if (!off[w] && !pending[s][w]) begin
+          last_rule = 3;
           return w;
+        end
       return -1;
     endfunction
 
+    function int victim(int s);
+      return victim_under(s, ways_off);
+    endfunction
+
+    function int enabled_ways();
+      int count = 0;
+      for (int w = 0; w < WAYS; w++)
+        if (!ways_off[w])
+          count++;
+      return count;
+    endfunction
+
     function bit all_pending(int s);
       for (int w = 0; w < WAYS; w++)
         if (!valid[s][w] || !pending[s][w])
@@ -403,11 +464,29 @@
     int handovers;
     int retranslated;
 
+    // victims by rule, exact runs only
+    int victim_rule_count [4];
+    int skipped_invalid_count;
+    int steered_half_count;
+    int steered_way_count;
+    int waits_all_pending;
+
     function new(string name);
       run_name = name;
       cache = new();
     endfunction
 
+    // WAY_DISABLE: a write whose [11:8] is all ones is ignored, and only
+    // [11:8] reads back.
+    function void way_disable_write(bit [31:0] value);
+      if (value[11:8] != 4'hF)
+        cache.ways_off = value[11:8];
+    endfunction
+
+    function bit [31:0] way_disable_read();
+      return {20'd0, cache.ways_off, 8'd0};
+    endfunction
+
     function void fail(string message);
       errors++;
       if (errors <= 40)
@@ -481,6 +560,7 @@
       d.mask = mask;
       d.accept_cycle = cycle;
       d.order = next_order++;
+      d.ways_off = cache.ways_off;
       if (by_id.exists(id))
         fail($sformatf("bench reused open request ID %0d", id));
 
@@ -1354,6 +1434,7 @@
         lines[a].written_unallocated = 0;
       end
       cache.clear();
+      cache.ways_off = 4'd0;
       host_expect.delete();
       prediction_queue.delete();
       timing_stop();
@@ -1430,8 +1511,12 @@
           break;
         if (access && line(d.addr).snoop_open)
           break;
-        if (access && w < 0 && cache.victim(s) < 0)
+        if (access && w < 0 && victim_for(d) < 0) begin
+          if (!d.counted_wait)
+            waits_all_pending++;
+          d.counted_wait = 1;
           break;
+        end
         d.access = predict(d);
         if (d.access.handover)
           continue;
@@ -1450,6 +1535,20 @@
              host_expect[addr][0].op == HOST_WRITE_LINE;
     endfunction
 
+    // A miss takes its victim under the WAY_DISABLE value in force at its
+    // acceptance. One accepted before a write of the register may allocate
+    // under either value, so the bench must not send one whose victim
+    // depends on which.
+    function int victim_for(device_op d);
+      int s = set_of(d.addr);
+      int other = cache.victim_under(s, cache.ways_off);
+      int way = cache.victim_under(s, d.ways_off);
+      if (way != other)
+        fail($sformatf("bench fault: ID %0d, accepted before a WAY_DISABLE write, has victim way %0d under the old value and %0d under the new",
+                       d.id, way, other));
+      return way;
+    endfunction
+
     // Exact prediction of one device access, made in device order by the
     // directed runs. The host messages it implies are queued for checking.
     function access_t predict(device_op d);
@@ -1493,8 +1592,14 @@
         predicted_hits++;
         return a;
       end
-      w = cache.victim(s);
+      w = victim_for(d);
       a.way = w;
+      victim_rule_count[cache.last_rule]++;
+      skipped_invalid_count += cache.last_skipped_invalid;
+      if (cache.last_rule >= 2) begin
+        steered_half_count += cache.last_steered_half;
+        steered_way_count += cache.last_steered_way;
+      end
       if (cache.valid[s][w]) begin
         a.evicts = 1;
         a.victim_addr = cache.tags[s][w];
