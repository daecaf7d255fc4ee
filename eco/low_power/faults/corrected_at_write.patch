deliberate test bug: CORRECTED_COUNT counts only when the correction op writes its word, so a correction replaced by a fill is not counted
--- a/eco/low_power/repairs.patch
+++ b/eco/low_power/repairs.patch
@@ -91,7 +91,7 @@
 +    end
 +  end
 +
-+  assign event_corrected = capture_counted | rebuild_valid;
++  assign event_corrected = p3_tag_writing & (p3_kind == OP_CORRECT);
  
    assign overlay_load = p3_valid & (p3_overlay_store | p3_overlay_fill);
    assign overlay_from_fill = p3_overlay_fill;
