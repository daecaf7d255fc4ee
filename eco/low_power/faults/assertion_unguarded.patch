deliberate test bug: the translation-invariant assertion loses its tag-read and tag-write-conflict guards, so it fires on a cancelled op
--- a/eco/low_power/repairs.patch
+++ b/eco/low_power/repairs.patch
@@ -68,7 +68,7 @@
 +  // to its set cancels.
    assert property (@(posedge clk) disable iff (reset)
 -    !(p2_valid & (p2_kind == OP_DEVICE) & line_hit & !tag_error & !xlat_hit & xlat_free_valid & (line_pointer == xlat_free_pointer)));
-+    !(p2_valid & (p2_kind == OP_DEVICE) & p2_reads & !set_conflict & line_hit & !tag_error & !xlat_hit
++    !(p2_valid & (p2_kind == OP_DEVICE) & line_hit & !tag_error & !xlat_hit
 +      & xlat_free_valid & (line_pointer == xlat_free_pointer)));
  
    // victim: an invalid way, else the pseudo-LRU way, never a pending one
