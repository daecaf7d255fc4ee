deliberate test bug: the way 0 tag clock gate stays closed while a drain walk op is in P1
--- a/eco/low_power/macro_gates.patch
+++ b/eco/low_power/macro_gates.patch
@@ -170,7 +170,7 @@
 +  // A gate opens for a tag read in P1 and for a tag write of its way in P3.
 +  // Both terms come from P1 and P3 flops, so the gate equals the bank enable.
 +  for (genvar way = 0; way < WAYS; way++) begin : g_tag_clock
-+    assign tag_clock_enable[way] = (p1_valid & p1_reads & !p3_tag_writing)
++    assign tag_clock_enable[way] = (p1_valid & p1_reads & !p3_tag_writing & !((way == 0) & (p1_kind == OP_WALK)))
 +                                 | (p3_tag_writing & (p3_tag_way == 2'(way)));
 +  end
    assign tag_write_correction = p3_kind == OP_CORRECT;
