deliberate test bug: a reallocation ignores a free entry and is dropped only when a device op takes one, so it walks after a snoop has freed an entry
--- a/eco/low_power/free_entry.patch
+++ b/eco/low_power/free_entry.patch
@@ -25,7 +25,7 @@
 +  // one has been taken, also in the cycle that would start its walk.
 +  logic realloc_unneeded;
 +
-+  assign realloc_unneeded = (kind == DRAIN_REALLOC) & (!realloc_pending | entry_free);
++  assign realloc_unneeded = (kind == DRAIN_REALLOC) & (!realloc_pending);
 +  assign start = (state == STATE_QUIESCE) & miss_checked & !target_miss & !device_in_pipeline & !realloc_unneeded;
 +  assign realloc_dropped = (state == STATE_QUIESCE) & !sd_pending & !flush_pending & realloc_unneeded;
  
