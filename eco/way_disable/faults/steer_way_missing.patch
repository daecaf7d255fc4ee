deliberate test bug: the pseudo-LRU walk is not steered past a disabled way of the half of ways 2 and 3
--- a/eco/way_disable/rtl.patch
+++ b/eco/way_disable/rtl.patch
@@ -177,7 +177,7 @@
 -  assign lru_set_bits = view_lru;
 +  assign lru_set_bits[0] = (view_lru[0] & !(way_disable[3] & way_disable[2])) | (way_disable[1] & way_disable[0]);
 +  assign lru_set_bits[1] = view_lru[1] ? !way_disable[1] : way_disable[0];
-+  assign lru_set_bits[2] = view_lru[2] ? !way_disable[3] : way_disable[2];
++  assign lru_set_bits[2] = view_lru[2];
    assign lru_way = lru_set_bits[0] ? {1'b1, lru_set_bits[2]} : {1'b0, lru_set_bits[1]};
  
    // state vectors
