--- a/rtl/csr_block.sv
+++ b/rtl/csr_block.sv
@@ -7,6 +7,7 @@
 (
   input  logic        clk,
   input  logic        reset,
+  input  logic        scan_en,
 
   // access from the register port
   input  logic        access_valid,
@@ -157,14 +158,41 @@
     event_hit
   };
 
-  always_ff @(posedge clk) begin
-    for (int i = 0; i < COUNTERS; i++) begin
+  // The upper 28 bits of a counter are clocked through a gate that opens
+  // only while the low nibble is ready to carry, so a counter that counts
+  // every cycle clocks them once in sixteen.
+  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
+    logic [3:0]  count_low;
+    logic [27:0] count_high;
+    logic        high_enable;
+    logic        high_clock;
+
+    always_ff @(posedge clk) begin
       if (reset | counter_clear) begin
-        event_count[i] <= 32'd0;
-      end else if (event_pulse[i]) begin
-        event_count[i] <= event_count[i] + 32'd1;
+        count_low <= 4'd0;
+      end else if (event_pulse[counter]) begin
+        count_low <= count_low + 4'd1;
       end
     end
+
+    assign high_enable = reset | counter_clear | (&count_low);
+
+    clock_gate u_high_gate (
+      .clock       (clk),
+      .enable      (high_enable),
+      .test_enable (scan_en),
+      .gated_clock (high_clock)
+    );
+
+    always_ff @(posedge high_clock) begin
+      if (reset | counter_clear) begin
+        count_high <= 28'd0;
+      end else if (event_pulse[counter] & (&count_low)) begin
+        count_high <= count_high + 28'd1;
+      end
+    end
+
+    assign event_count[counter] = {count_high, count_low};
   end
 
   // read values
--- a/rtl/drain_seq.sv
+++ b/rtl/drain_seq.sv
@@ -12,6 +12,7 @@
 ) (
   input  logic                                       clk,
   input  logic                                       reset,
+  input  logic                                       scan_en,
 
   // shootdown port
   input  logic                                       sd_req_valid,
@@ -34,6 +35,7 @@
   input  logic [ENTRIES-1:0]                         range_entries,
   output logic [ENTRIES-1:0]                         reserved_entries,
   output logic                                       release_valid,
+  output logic                                       release_window,
   output logic [ENTRIES-1:0]                         release_entries,
 
   // device requests against the shootdown range
@@ -302,13 +304,20 @@
   logic [WAYS-1:0][XLAT_PTR_W-1:0] word_pointer;
   logic [WAYS-1:0]                 word_dirty;
 
-  always_ff @(posedge clk) begin
-    if (p2_walk) begin
-      for (int way = 0; way < WAYS; way++) begin
-        word_tag[way] <= way_payload[way][TAG_W-1:0];
-        word_pointer[way] <= way_payload[way][TAG_PAYLOAD_W-1:TAG_POINTER_LSB];
-        word_dirty[way] <= way_payload[way][TAG_DIRTY_BIT];
-      end
+  logic word_clock;
+
+  clock_gate u_word_gate (
+    .clock       (clk),
+    .enable      (p2_walk),
+    .test_enable (scan_en),
+    .gated_clock (word_clock)
+  );
+
+  always_ff @(posedge word_clock) begin
+    for (int way = 0; way < WAYS; way++) begin
+      word_tag[way] <= way_payload[way][TAG_W-1:0];
+      word_pointer[way] <= way_payload[way][TAG_PAYLOAD_W-1:TAG_POINTER_LSB];
+      word_dirty[way] <= way_payload[way][TAG_DIRTY_BIT];
     end
   end
 
@@ -347,6 +356,7 @@
                 | ((state == STATE_ACKS) & ((kind == DRAIN_SHOOTDOWN) ? (sd_walk_ended & (sd_wait == '0))
                                                                        : (flush_walk_ended & (flush_wait == '0))));
   assign release_valid = finish;
+  assign release_window = (state == STATE_WALK) | (state == STATE_ACKS);
   assign release_entries = match_entries;
   assign drain_done = finish;
 
--- a/rtl/guadiana_ioc.sv
+++ b/rtl/guadiana_ioc.sv
@@ -187,6 +187,7 @@
   logic [XLAT_ENTRIES-1:0] range_entries;
   logic [XLAT_ENTRIES-1:0] reserved_entries;
   logic                    release_valid;
+  logic                    release_window;
   logic [XLAT_ENTRIES-1:0] release_entries;
 
   // host tracker
@@ -607,6 +608,7 @@
     .range_entries      (range_entries),
     .reserved_entries   (reserved_entries),
     .release_valid      (release_valid),
+    .release_window     (release_window),
     .release_entries    (release_entries)
   );
 
@@ -705,6 +707,7 @@
   drain_seq #(.ENTRIES(XLAT_ENTRIES)) u_drain_seq (
     .clk                 (core_clk),
     .reset               (core_reset),
+    .scan_en             (scan_en),
     .sd_req_valid        (sd_req_valid),
     .sd_req_ready        (sd_req_ready),
     .sd_req_pasid        (sd_req_pasid),
@@ -721,6 +724,7 @@
     .range_entries       (range_entries),
     .reserved_entries    (reserved_entries),
     .release_valid       (release_valid),
+    .release_window      (release_window),
     .release_entries     (release_entries),
     .p1_pasid            (p1_pasid),
     .p1_vpn              (p1_vpn),
@@ -806,6 +810,7 @@
   csr_block u_csr_block (
     .clk                     (core_clk),
     .reset                   (core_reset),
+    .scan_en                 (scan_en),
     .access_valid            (access_valid),
     .access_write            (access_write),
     .access_address          (access_address),
--- a/rtl/tag_path.sv
+++ b/rtl/tag_path.sv
@@ -248,36 +248,67 @@
   assign lru_way = lru_set_bits[0] ? {1'b1, lru_set_bits[2]} : {1'b0, lru_set_bits[1]};
 
   // state vectors
-  always_ff @(posedge clk) begin
-    for (int set = 0; set < SETS; set++) begin
-      if (reset) begin
-        valid_lines[set] <= '0;
-        dirty_lines[set] <= '0;
-      end else begin
-        if (p2_set == SET_W'(set)) begin
-          valid_lines[set] <= (valid_lines[set] | valid_set) & ~valid_clear & ~((walk_set == SET_W'(set)) ? walk_invalidate : '0);
-          dirty_lines[set] <= (dirty_lines[set] | dirty_set) & ~dirty_clear;
-        end else if (walk_set == SET_W'(set)) begin
-          valid_lines[set] <= valid_lines[set] & ~walk_invalidate;
+  // A row changes only for the set in P2 or the walk's set, so each group of
+  // eight sets is clocked through its own gate, opened by those two sets and
+  // by reset.
+  localparam int GROUP_SETS = 8;
+  localparam int GROUP_W = SET_W - $clog2(GROUP_SETS);
+
+  for (genvar group = 0; group < SETS / GROUP_SETS; group++) begin : g_state_group
+    localparam int FIRST_SET = group * GROUP_SETS;
+
+    logic                            group_enable;
+    logic                            group_clock;
+    logic [GROUP_SETS-1:0][WAYS-1:0] group_valid;
+    logic [GROUP_SETS-1:0][WAYS-1:0] group_dirty;
+    logic [GROUP_SETS-1:0][2:0]      group_lru;
+
+    assign group_enable = reset | (p2_set[SET_W-1:SET_W-GROUP_W] == GROUP_W'(group))
+                        | (walk_set[SET_W-1:SET_W-GROUP_W] == GROUP_W'(group));
+
+    clock_gate u_state_gate (
+      .clock       (clk),
+      .enable      (group_enable),
+      .test_enable (scan_en),
+      .gated_clock (group_clock)
+    );
+
+    always_ff @(posedge group_clock) begin
+      for (int offset = 0; offset < GROUP_SETS; offset++) begin
+        if (reset) begin
+          group_valid[offset] <= '0;
+          group_dirty[offset] <= '0;
+        end else begin
+          if (p2_set == SET_W'(FIRST_SET + offset)) begin
+            group_valid[offset] <= (group_valid[offset] | valid_set) & ~valid_clear
+                                 & ~((walk_set == SET_W'(FIRST_SET + offset)) ? walk_invalidate : '0);
+            group_dirty[offset] <= (group_dirty[offset] | dirty_set) & ~dirty_clear;
+          end else if (walk_set == SET_W'(FIRST_SET + offset)) begin
+            group_valid[offset] <= group_valid[offset] & ~walk_invalidate;
+          end
         end
       end
     end
-  end
 
-  // The touched way becomes most recently used: each bit on its path points away from it.
-  always_ff @(posedge clk) begin
-    for (int set = 0; set < SETS; set++) begin
-      if (reset) begin
-        lru_bits[set] <= '0;
-      end else if (lru_touch & (p2_set == SET_W'(set))) begin
-        lru_bits[set][0] <= !lru_touch_way[1];
-        if (lru_touch_way[1]) begin
-          lru_bits[set][2] <= !lru_touch_way[0];
-        end else begin
-          lru_bits[set][1] <= !lru_touch_way[0];
+    // The touched way becomes most recently used: each bit on its path points away from it.
+    always_ff @(posedge group_clock) begin
+      for (int offset = 0; offset < GROUP_SETS; offset++) begin
+        if (reset) begin
+          group_lru[offset] <= '0;
+        end else if (lru_touch & (p2_set == SET_W'(FIRST_SET + offset))) begin
+          group_lru[offset][0] <= !lru_touch_way[1];
+          if (lru_touch_way[1]) begin
+            group_lru[offset][2] <= !lru_touch_way[0];
+          end else begin
+            group_lru[offset][1] <= !lru_touch_way[0];
+          end
         end
       end
     end
+
+    assign valid_lines[FIRST_SET +: GROUP_SETS] = group_valid;
+    assign dirty_lines[FIRST_SET +: GROUP_SETS] = group_dirty;
+    assign lru_bits[FIRST_SET +: GROUP_SETS] = group_lru;
   end
 
   assign walk_valid = valid_lines[walk_set];
--- a/rtl/xlat_table.sv
+++ b/rtl/xlat_table.sv
@@ -39,6 +39,7 @@
   output logic [ENTRIES-1:0]    range_entries,
   input  logic [ENTRIES-1:0]    reserved_entries,
   input  logic                  release_valid,
+  input  logic                  release_window,
   input  logic [ENTRIES-1:0]    release_entries
 );
 
@@ -184,15 +185,34 @@
     assign up = up_q & (up_pointer_q == XLAT_PTR_W'(entry));
     assign down = down_q & (down_pointer_q == XLAT_PTR_W'(entry));
 
-    always_ff @(posedge clk) begin
+    // The count changes only on a step for this entry or a release, which
+    // comes late in the drain's decision cycle, so the whole walk and the
+    // wait for its acknowledgements open the gate.
+    logic count_enable;
+    logic count_clock;
+
+    assign count_enable = reset | release_window | up | down;
+
+    clock_gate u_count_gate (
+      .clock       (clk),
+      .enable      (count_enable),
+      .test_enable (scan_en),
+      .gated_clock (count_clock)
+    );
+
+    logic [LIVE_COUNT_W-1:0] live_count;
+
+    always_ff @(posedge count_clock) begin
       if (reset) begin
-        entry_count[entry] <= '0;
+        live_count <= '0;
       end else if (release_valid & release_entries[entry]) begin
-        entry_count[entry] <= '0;
+        live_count <= '0;
       end else if (up != down) begin
-        entry_count[entry] <= up ? entry_count[entry] + 1'b1 : entry_count[entry] - 1'b1;
+        live_count <= up ? live_count + 1'b1 : live_count - 1'b1;
       end
     end
+
+    assign entry_count[entry] = live_count;
   end
 
   // shootdown range, registered
