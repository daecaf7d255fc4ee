deliberate test bug: the third victim rule takes the lowest way that is not pending, disabled or not
--- a/eco/way_disable/rtl.patch
+++ b/eco/way_disable/rtl.patch
@@ -134,7 +134,7 @@
  
 -  assign pending_ways = way_valid & way_pending;
 +  assign choice_valid = way_valid | way_disable;
-+  assign pending_ways = choice_valid & (way_pending | way_disable);
++  assign pending_ways = choice_valid & way_pending;
    assign open_ways = ~pending_ways;
  
    always_comb begin
