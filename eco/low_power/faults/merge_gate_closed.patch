deliberate test bug: the data clock gates stay closed in the second cycle of a merge, so the merged write is lost
--- a/eco/low_power/macro_gates.patch
+++ b/eco/low_power/macro_gates.patch
@@ -184,7 +184,7 @@
 +  // A walk op opens both groups in P3, since its write-back way is decided
 +  // in that cycle by the drain loop.
 +  for (genvar group = 0; group < 2; group++) begin : g_data_clock
-+    assign bank_clock_enable[group] = (p4_valid & p4_merge & (p4_way[1] == 1'(group)))
++    assign bank_clock_enable[group] = (p4_valid & p4_merge & 1'b0)
 +                                    | (p3_valid & (p3_read | p3_write_store | p3_write_fill)
 +                                       & (p3_way[1] == 1'(group)))
 +                                    | (p3_valid & (p3_kind == OP_WALK));
