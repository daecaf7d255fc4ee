--- a/rtl/drain_seq.sv
+++ b/rtl/drain_seq.sv
@@ -27,6 +27,7 @@
   output logic                                       flush_running,
   output logic                                       shootdown_running,
   input  logic                                       realloc_request,
+  input  logic                                       entry_taken,
 
   // translation table
   output logic [PASID_W-1:0]                         range_pasid,
@@ -122,12 +123,15 @@
         flush_pending <= 1'b0;
       end
 
-      // Any drain that ends may have freed an entry, so a reallocation is
-      // asked for again by the request if it still finds none.
+      // Any drain that ends may have freed an entry, and so may an eviction or
+      // a snoop, so a reallocation is dropped once a device op takes an entry.
+      // A request that still finds none asks for it again.
       if (finish) begin
         realloc_pending <= 1'b0;
       end else if (realloc_request) begin
         realloc_pending <= 1'b1;
+      end else if (entry_taken) begin
+        realloc_pending <= 1'b0;
       end
     end
   end
@@ -249,7 +253,8 @@
         end
         // Until the walk starts, a shootdown takes the place of any other
         // drain and a flush that of a reallocation. A replaced reallocation
-        // is asked for again by its request once the drain ends.
+        // is asked for again by its request once the drain ends. One that is
+        // no longer asked for goes back to idle and gives its victim back.
         STATE_QUIESCE: begin
           if (start) begin
             state <= STATE_WALK;
@@ -257,6 +262,9 @@
             kind <= DRAIN_SHOOTDOWN;
           end else if (flush_pending) begin
             kind <= DRAIN_FLUSH;
+          end else if ((kind == DRAIN_REALLOC) & !realloc_pending) begin
+            state <= STATE_IDLE;
+            victim <= (victim == '0) ? XLAT_PTR_W'(ENTRIES - 1) : victim - 1'b1;
           end
         end
         STATE_WALK: begin
--- a/rtl/guadiana_ioc.sv
+++ b/rtl/guadiana_ioc.sv
@@ -718,6 +718,7 @@
     .flush_running       (flush_running),
     .shootdown_running   (shootdown_running),
     .realloc_request     (realloc_request),
+    .entry_taken         (xlat_take),
     .range_pasid         (range_pasid),
     .range_vpn           (range_vpn),
     .range_page_mask     (range_page_mask),
--- a/rtl/pipe_ctrl.sv
+++ b/rtl/pipe_ctrl.sv
@@ -347,9 +347,12 @@
 
   // no valid line points to a free entry
   // The hand-over below takes a store whose page is not in the table as one
-  // through another translation, which is exact only while this holds.
+  // through another translation, which is exact only while this holds. The
+  // words are current only for an op that read them and that no P3 tag write
+  // to its set cancels.
   assert property (@(posedge clk) disable iff (reset)
-    !(p2_valid & (p2_kind == OP_DEVICE) & line_hit & !tag_error & !xlat_hit & xlat_free_valid & (line_pointer == xlat_free_pointer)));
+    !(p2_valid & (p2_kind == OP_DEVICE) & p2_reads & !set_conflict & line_hit & !tag_error & !xlat_hit
+      & xlat_free_valid & (line_pointer == xlat_free_pointer)));
 
   // victim: an invalid way, else the pseudo-LRU way, never a pending one
   // A disabled way is seen here as valid and pending, so it is never chosen,
@@ -903,7 +906,20 @@
   assign tag_write_set = p3_tag_set;
   assign tag_write_way = p3_tag_way;
   assign tag_write_codeword = p3_codeword;
-  assign event_corrected = p3_tag_writing & (p3_kind == OP_CORRECT);
+
+  // A correction counts when its error is logged, one cycle later, because a
+  // fill or a device write to the same word may replace it before it writes.
+  logic capture_counted;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      capture_counted <= 1'b0;
+    end else begin
+      capture_counted <= correction_capture;
+    end
+  end
+
+  assign event_corrected = capture_counted | rebuild_valid;
 
   assign overlay_load = p3_valid & (p3_overlay_store | p3_overlay_fill);
   assign overlay_from_fill = p3_overlay_fill;
