deliberate test bug: a reallocation whose walk has not started is never dropped, so a walk that no request needs still runs
--- a/eco/low_power/free_entry.patch
+++ b/eco/low_power/free_entry.patch
@@ -25,7 +25,7 @@
 +  // one has been taken, also in the cycle that would start its walk.
 +  logic realloc_unneeded;
 +
-+  assign realloc_unneeded = (kind == DRAIN_REALLOC) & (!realloc_pending | entry_free);
++  assign realloc_unneeded = 1'b0;
 +  assign start = (state == STATE_QUIESCE) & miss_checked & !target_miss & !device_in_pipeline & !realloc_unneeded;
 +  assign realloc_dropped = (state == STATE_QUIESCE) & !sd_pending & !flush_pending & realloc_unneeded;
  
