--- a/rtl/drain_seq.sv
+++ b/rtl/drain_seq.sv
@@ -30,2 +30,3 @@
   input  logic                                       entry_taken,
+  input  logic                                       entry_free,
 
@@ -99,2 +100,3 @@
   logic realloc_pending;
+  logic realloc_dropped;
   logic finish;
@@ -126,5 +128,6 @@
       // Any drain that ends may have freed an entry, and so may an eviction or
-      // a snoop, so a reallocation is dropped once a device op takes an entry.
-      // A request that still finds none asks for it again.
-      if (finish) begin
+      // a snoop, so a reallocation is dropped once a device op takes an entry
+      // or, before its walk, once an entry is free. A request that still
+      // finds none asks for it again.
+      if (finish | realloc_dropped) begin
         realloc_pending <= 1'b0;
@@ -219,3 +222,9 @@
   assign miss_checked = checked_quiesce & (checked_kind == kind);
-  assign start = (state == STATE_QUIESCE) & miss_checked & !target_miss & !device_in_pipeline;
+  // A reallocation is dropped rather than started once an entry is free or
+  // one has been taken, also in the cycle that would start its walk.
+  logic realloc_unneeded;
+
+  assign realloc_unneeded = (kind == DRAIN_REALLOC) & (!realloc_pending | entry_free);
+  assign start = (state == STATE_QUIESCE) & miss_checked & !target_miss & !device_in_pipeline & !realloc_unneeded;
+  assign realloc_dropped = (state == STATE_QUIESCE) & !sd_pending & !flush_pending & realloc_unneeded;
 
@@ -256,3 +265,3 @@
         // is asked for again by its request once the drain ends. One that is
-        // no longer asked for goes back to idle and gives its victim back.
+        // dropped goes back to idle and gives its victim back.
         STATE_QUIESCE: begin
@@ -264,3 +273,3 @@
             kind <= DRAIN_FLUSH;
-          end else if ((kind == DRAIN_REALLOC) & !realloc_pending) begin
+          end else if (realloc_dropped) begin
             state <= STATE_IDLE;
@@ -368,3 +377,5 @@
   assign release_entries = match_entries;
-  assign drain_done = finish;
+  // A dropped reallocation wakes the held requests, as a drain's end does,
+  // since the one that asked for it can only take the free entry by issuing.
+  assign drain_done = finish | realloc_dropped;
 
--- a/rtl/guadiana_ioc.sv
+++ b/rtl/guadiana_ioc.sv
@@ -719,6 +719,7 @@
     .shootdown_running   (shootdown_running),
     .realloc_request     (realloc_request),
     .entry_taken         (xlat_take),
+    .entry_free          (xlat_free_valid),
     .range_pasid         (range_pasid),
     .range_vpn           (range_vpn),
     .range_page_mask     (range_page_mask),
