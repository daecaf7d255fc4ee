deliberate test bug: a WAY_DISABLE write with bits 11 to 8 all ones is taken
--- a/eco/way_disable/rtl.patch
+++ b/eco/way_disable/rtl.patch
@@ -21,7 +21,7 @@
 +  logic way_disable_write;
 +
 +  assign way_disable_write = access_valid & access_write & (access_address == CSR_WAY_DISABLE)
-+                           & !(&access_write_data[11:8]);
++                           & 1'b1;
 +
 +  always_ff @(posedge clk) begin
 +    if (reset) begin
