deliberate test bug: the first victim rule takes the lowest invalid way even when WAY_DISABLE disables it
--- a/eco/way_disable/rtl.patch
+++ b/eco/way_disable/rtl.patch
@@ -141,8 +141,8 @@
      victim_found = 1'b1;
 -    if (!(&way_valid)) begin
 -      victim_way = !way_valid[0] ? 2'd0 : !way_valid[1] ? 2'd1 : !way_valid[2] ? 2'd2 : 2'd3;
-+    if (!(&choice_valid)) begin
-+      victim_way = !choice_valid[0] ? 2'd0 : !choice_valid[1] ? 2'd1 : !choice_valid[2] ? 2'd2 : 2'd3;
++    if (!(&way_valid)) begin
++      victim_way = !way_valid[0] ? 2'd0 : !way_valid[1] ? 2'd1 : !way_valid[2] ? 2'd2 : 2'd3;
      end else if (!pending_ways[lru_way]) begin
        victim_way = lru_way;
      end else begin
