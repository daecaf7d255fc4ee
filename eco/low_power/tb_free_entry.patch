--- a/tb/guadiana_ioc_tb.sv
+++ b/tb/guadiana_ioc_tb.sv
@@ -5964,6 +5964,202 @@
       repair_end("unneeded_drain");
     endtask
 
+    // freed_entry: every entry is live with one dirty line, and page 7 has
+    // a second, clean line. A snoop of L, the only line of page 5, frees
+    // page 5's entry, and a load of X through a new page 50 is accepted one
+    // to three edges after the snoop. With one edge between them the load
+    // decides before the entry is freed and asks for a reallocation, which
+    // must be dropped before its walk, so that the load takes the freed
+    // entry. A third request is accepted one edge behind the load and must
+    // not wait for a walk.
+    //
+    // The snoop's tracker entry is freed a few edges later, when its
+    // SNOOP_WRITE transfers, and that also wakes a held load. The held
+    // trials therefore keep host_req_ready low for FREED_HOLD edges from
+    // the snoop's acceptance. Neither the SNOOP_WRITE nor a READ_LINE can
+    // transfer then, so no tracker entry is freed, and only the dropped
+    // reallocation can let the load and the request behind it issue.
+    localparam longint FREED_TAG = 'hCA0;
+    localparam longint FREED_VPN = 'h300;
+    localparam int FREED_LATENCY_LIMIT = 16;
+    localparam int FREED_HOLD = 40;
+
+    function xlat_t freed_page(int number);
+      return xl(5, FREED_VPN + number);
+    endfunction
+
+    // Returns the first and last log index of a walk, or -1. A walk starts
+    // with 32 reads in a row, and a fill or snoop that takes a slot from it
+    // leaves a gap of a few edges.
+    function void find_walk(output int first, output int last);
+      first = -1;
+      for (int k = 0; k + 31 < tag_read_log.size() && first < 0; k++)
+        if (tag_read_log[k + 31] == tag_read_log[k] + 31)
+          first = k;
+      last = first;
+      while (first >= 0 && last + 1 < tag_read_log.size() && tag_read_log[last + 1] <= tag_read_log[last] + 3)
+        last++;
+    endfunction
+
+    task freed_entry_trial(int depth, int lead, int behind, int hold, output bit walked);
+      string behind_names [3] = '{"partial store through page 7", "load miss through page 3",
+                                  "load hit through page 3"};
+      line_addr_t l = line_at(5, FREED_TAG);
+      line_addr_t x = line_at(66, FREED_TAG);
+      line_addr_t behind_line = line_at(68, FREED_TAG);
+      line_addr_t table_lines[$];
+      string name;
+      string outcome;
+      int drains;
+      int walk_first;
+      int walk_last;
+      int written = -1;
+      bit [7:0] load_id;
+      bit [7:0] behind_id;
+      longint mark;
+      longint load_edge;
+      longint behind_edge;
+      longint behind_read_line;
+      longint read_line;
+      longint latency;
+      longint hold_end = -1;
+
+      name = $sformatf("freed_entry: snoop at edge 0, load at edge %0d, %s at edge %0d", lead, behind_names[behind],
+                       lead + 1);
+      if (hold > 0)
+        name = $sformatf("%s, host_req_ready low for %0d edges", name, hold);
+
+      // full table, two lines on page 7
+      flush_cache();
+      wait_quiet();
+      drains = model.drains_seen;
+      for (int k = 0; k < depth; k++) begin
+        table_lines.push_back(line_at(k, FREED_TAG));
+        void'(store_full(table_lines[k], freed_page(k)));
+      end
+      table_lines.push_back(line_at(64, FREED_TAG));
+      void'(load(table_lines[depth], freed_page(7)));
+      wait_quiet();
+      if (model.drains_seen != drains || model.cache.lookup(l) < 0 || !model.cache.is_dirty(l) ||
+          model.cache.lookup(x) >= 0)
+        bench_fail($sformatf("%s: bench fault, %0d drains while the table was set up, or L not dirty, or X cached",
+                             name, model.drains_seen - drains));
+
+      // the trial
+      mark = cycle;
+      tag_reads_restart();
+      tag_read_logging = 1;
+      for (int step = -lead; step <= 1; step++) begin
+        if (step == -lead) begin
+          snoop(l);
+          hold_host_req = hold > 0;
+        end
+        if (step == 0)
+          load_id = load(x, freed_page(50));
+        if (step == 1)
+          case (behind)
+            0: behind_id = store(line_at(67, FREED_TAG), freed_page(7), rand_line(), 64'hF0);
+            1: behind_id = load(behind_line, freed_page(3));
+            default: behind_id = load(table_lines[3], freed_page(3));
+          endcase
+        @(edge_done);
+      end
+
+      // host channel released
+      if (hold > 0) begin
+        while (cycle < last_snoop_accept_edge + hold)
+          @(edge_done);
+        hold_host_req = 0;
+        hold_end = cycle;
+      end
+      wait_quiet();
+      tag_read_logging = 0;
+
+      // acceptance edges
+      load_edge = accept_edge[load_id];
+      behind_edge = accept_edge[behind_id];
+      if (last_snoop_accept_edge != load_edge - lead || behind_edge != load_edge + 1)
+        bench_fail($sformatf("%s: bench fault, accepted at edges 0, %0d and %0d", name,
+                             load_edge - last_snoop_accept_edge, behind_edge - last_snoop_accept_edge));
+
+      // The hold must have kept the SNOOP_WRITE of L back, or the trial says
+      // nothing about the drop.
+      if (hold > 0 && (last_snoop_write_edge <= hold_end || last_snoop_answer_edge > mark))
+        bench_fail($sformatf("%s: bench fault, L not answered by a SNOOP_WRITE after edge %0d, the last at edge %0d",
+                             name, hold_end - last_snoop_accept_edge, last_snoop_write_edge - last_snoop_accept_edge));
+
+      find_walk(walk_first, walk_last);
+      walked = walk_first >= 0;
+      foreach (table_lines[k])
+        if (table_lines[k] != l && last_write_line_edge.exists(table_lines[k]) &&
+            last_write_line_edge[table_lines[k]] > mark && written < 0)
+          written = k;
+      read_line = last_read_line_edge.exists(x) ? last_read_line_edge[x] - load_edge : -1;
+      latency = response_edge[behind_id] - behind_edge;
+      if (behind == 1)
+        behind_read_line = last_read_line_edge.exists(behind_line) ? last_read_line_edge[behind_line] - behind_edge : -1;
+
+      outcome = walked ? $sformatf("walk up to edge %0d", tag_read_log[walk_last] - last_snoop_accept_edge) : "no walk";
+      outcome = $sformatf("%s, READ_LINE of X at edge %0d", outcome, read_line + lead);
+      if (hold > 0)
+        outcome = $sformatf("%s, SNOOP_WRITE of L at edge %0d", outcome, last_snoop_write_edge - last_snoop_accept_edge);
+      if (behind == 1)
+        outcome = $sformatf("%s, READ_LINE of the load behind %0d edges after its acceptance", outcome, behind_read_line);
+      $display("%s: %s, request behind answered %0d edges after its acceptance", name, outcome, latency);
+
+      // The load takes the freed entry, as no other is free and nothing drains.
+      if (walked)
+        bench_fail($sformatf("%s: reallocation walk from edge %0d to %0d, though page 5's entry was freed",
+                             name, tag_read_log[walk_first] - last_snoop_accept_edge,
+                             tag_read_log[walk_last] - last_snoop_accept_edge));
+      if (model.drains_seen != drains)
+        bench_fail($sformatf("%s: page %h drained", name, model.last_drain.vpn));
+      if (written >= 0)
+        bench_fail($sformatf("%s: WRITE_LINE of line %h of page %0d", name, table_lines[written],
+                             written < depth ? written : 7));
+      if (response_status[load_id] != STATUS_OKAY || read_line < 0)
+        bench_fail($sformatf("%s: load of X answered with status %0d and READ_LINE at edge %0d", name,
+                             response_status[load_id], read_line + lead));
+      if (response_status[behind_id] != STATUS_OKAY)
+        bench_fail($sformatf("%s: request behind answered with status %0d", name, response_status[behind_id]));
+
+      // A load miss behind waits for its fill, so its READ_LINE is timed instead.
+      if (behind != 1 && latency > FREED_LATENCY_LIMIT)
+        bench_fail($sformatf("%s: request behind answered %0d edges after acceptance, limit %0d", name, latency,
+                             FREED_LATENCY_LIMIT));
+      if (behind == 1 && (behind_read_line < 0 || behind_read_line > FREED_LATENCY_LIMIT))
+        bench_fail($sformatf("%s: READ_LINE of the load behind %0d edges after acceptance, limit %0d", name,
+                             behind_read_line, FREED_LATENCY_LIMIT));
+    endtask
+
+    task repair_freed_entry();
+      int walks = 0;
+      int trials = 0;
+      bit walked;
+
+      repair_start("freed_entry");
+      find_table_depth("freed_entry");
+      $display("freed_entry: translation table of %0d entries", table_depth);
+      model.drain_inference = 1;
+      for (int lead = 1; lead <= 3; lead++)
+        for (int behind = 0; behind < 3; behind++) begin
+          freed_entry_trial(table_depth, lead, behind, 0, walked);
+          trials++;
+          walks += walked;
+        end
+
+      // host channel held
+      for (int behind = 0; behind < 3; behind += 2) begin
+        freed_entry_trial(table_depth, 1, behind, FREED_HOLD, walked);
+        trials++;
+        walks += walked;
+      end
+      $display("freed_entry: %0d of %0d trials walked", walks, trials);
+      flush_cache();
+      model.drain_inference = 0;
+      repair_end("freed_entry");
+    endtask
+
     task run_repairs();
       void'($value$plusargs("case=%s", only_case));
       model.exact = 1;
@@ -5982,6 +6178,8 @@
         repair_rebuild_count();
       if (chosen("unneeded_drain"))
         repair_unneeded_drain();
+      if (chosen("freed_entry"))
+        repair_freed_entry();
       finish_run(1);
     endtask
   endclass
