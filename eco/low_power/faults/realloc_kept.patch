deliberate test bug: a pending reallocation is never dropped when a device op takes an entry, so an unneeded drain walks
--- a/eco/low_power/repairs.patch
+++ b/eco/low_power/repairs.patch
@@ -21,7 +21,7 @@
          realloc_pending <= 1'b0;
        end else if (realloc_request) begin
          realloc_pending <= 1'b1;
-+      end else if (entry_taken) begin
++      end else if (1'b0) begin
 +        realloc_pending <= 1'b0;
        end
      end
