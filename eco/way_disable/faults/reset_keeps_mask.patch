deliberate test bug: the core reset leaves WAY_DISABLE as it was
--- a/eco/way_disable/rtl.patch
+++ b/eco/way_disable/rtl.patch
@@ -25,7 +25,7 @@
 +
 +  always_ff @(posedge clk) begin
 +    if (reset) begin
-+      way_disable <= 4'd0;
++      way_disable <= way_disable;
 +    end else if (way_disable_write) begin
 +      way_disable <= access_write_data[11:8];
 +    end
