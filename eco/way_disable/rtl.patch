diff -ru a/rtl/csr_block.sv b/rtl/csr_block.sv
--- a/rtl/csr_block.sv	2026-12-21 00:58:32.701463775 +0000
+++ b/rtl/csr_block.sv	2026-12-21 00:58:32.893611975 +0000
@@ -46,7 +46,8 @@
   output logic [5:0]  inject_bit0,
   output logic        inject_two,
   output logic [5:0]  inject_bit1,
-  input  logic        inject_used
+  input  logic        inject_used,
+  output logic [3:0]  way_disable
 );
 
   localparam int COUNTERS = 9;
@@ -60,6 +61,22 @@
   assign error_log_write = access_valid & access_write & (access_address == CSR_TAG_ERROR_LOG);
   assign counter_clear = control_write & access_write_data[1];
 
+  // way disable
+  // A write that would disable every way is dropped, so at least one way
+  // always takes new lines.
+  logic way_disable_write;
+
+  assign way_disable_write = access_valid & access_write & (access_address == CSR_WAY_DISABLE)
+                           & !(&access_write_data[11:8]);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      way_disable <= 4'd0;
+    end else if (way_disable_write) begin
+      way_disable <= access_write_data[11:8];
+    end
+  end
+
   // control
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -154,11 +171,13 @@
   logic [31:0] control_value;
   logic [31:0] status_value;
   logic [31:0] error_log_value;
+  logic [31:0] way_disable_value;
   logic [31:0] read_value;
 
   assign control_value = {10'd0, inject_bit1, 1'b0, inject_two, inject_bit0, 5'd0, inject_armed, 1'b0, flush_running};
   assign status_value = {28'd0, log_valid, inject_armed, shootdown_running, flush_running};
   assign error_log_value = {log_valid, 18'd0, log_lost_store, log_uncorrectable, log_dirty, log_way, 1'b0, log_set};
+  assign way_disable_value = {20'd0, way_disable, 8'd0};
 
   always_comb begin
     case (access_address)
@@ -175,6 +194,7 @@
       CSR_UNCORRECTABLE_COUNT: read_value = event_count[6];
       CSR_DROPPED_RESPONSE_COUNT: read_value = event_count[7];
       CSR_LOST_STORE_COUNT: read_value = event_count[8];
+      CSR_WAY_DISABLE: read_value = way_disable_value;
       default: read_value = 32'd0;
     endcase
   end
diff -ru a/rtl/guadiana_ioc.sv b/rtl/guadiana_ioc.sv
--- a/rtl/guadiana_ioc.sv	2026-12-21 00:58:32.701861119 +0000
+++ b/rtl/guadiana_ioc.sv	2026-12-21 00:58:32.896020503 +0000
@@ -148,6 +148,7 @@
   logic [WAYS-1:0]                    way_single_error;
   logic [WAYS-1:0][TAG_PAYLOAD_W-1:0] way_payload;
   logic [1:0]                         lru_way;
+  logic [WAYS-1:0]                    way_disable;
   logic                               correction_capture;
   logic [1:0]                         correction_capture_way;
   logic                               rebuild_load;
@@ -408,6 +409,7 @@
     .way_single_error       (way_single_error),
     .way_payload            (way_payload),
     .lru_way                (lru_way),
+    .way_disable            (way_disable),
     .correction_capture     (correction_capture),
     .correction_capture_way (correction_capture_way),
     .rebuild_load           (rebuild_load),
@@ -553,6 +555,7 @@
     .way_single_error       (way_single_error),
     .way_payload            (way_payload),
     .lru_way                (lru_way),
+    .way_disable            (way_disable),
     .correction_capture     (correction_capture),
     .correction_capture_way (correction_capture_way),
     .rebuild_load           (rebuild_load),
@@ -823,7 +826,8 @@
     .inject_bit0             (inject_bit0),
     .inject_two              (inject_two),
     .inject_bit1             (inject_bit1),
-    .inject_used             (inject_used)
+    .inject_used             (inject_used),
+    .way_disable             (way_disable)
   );
 
 endmodule
diff -ru a/rtl/ioc_pkg.sv b/rtl/ioc_pkg.sv
--- a/rtl/ioc_pkg.sv	2026-12-21 00:58:32.702066463 +0000
+++ b/rtl/ioc_pkg.sv	2026-12-21 00:58:32.892025896 +0000
@@ -107,7 +107,8 @@
   localparam logic [7:0] CSR_UNCORRECTABLE_COUNT = 8'h28;
   localparam logic [7:0] CSR_DROPPED_RESPONSE_COUNT = 8'h2C;
   localparam logic [7:0] CSR_LOST_STORE_COUNT = 8'h30;
+  localparam logic [7:0] CSR_WAY_DISABLE = 8'h34;
 
-  localparam logic [31:0] IOC_ID_VALUE = 32'h494F_4301;
+  localparam logic [31:0] IOC_ID_VALUE = 32'h494F_4302;
 
 endpackage
diff -ru a/rtl/pipe_ctrl.sv b/rtl/pipe_ctrl.sv
--- a/rtl/pipe_ctrl.sv	2026-12-21 00:58:32.702119863 +0000
+++ b/rtl/pipe_ctrl.sv	2026-12-21 00:58:32.895004512 +0000
@@ -56,6 +56,7 @@
   input  logic [WAYS-1:0]                      way_single_error,
   input  logic [WAYS-1:0][TAG_PAYLOAD_W-1:0]   way_payload,
   input  logic [1:0]                           lru_way,
+  input  logic [WAYS-1:0]                      way_disable,
   output logic                                 correction_capture,
   output logic [1:0]                           correction_capture_way,
   output logic                                 rebuild_load,
@@ -349,6 +350,10 @@
     !(p2_valid & (p2_kind == OP_DEVICE) & line_hit & !tag_error & !xlat_hit & xlat_free_valid & (line_pointer == xlat_free_pointer)));
 
   // victim: an invalid way, else the pseudo-LRU way, never a pending one
+  // A disabled way is seen here as valid and pending, so it is never chosen,
+  // and lru_way is already steered to an enabled way. The hit, pending and
+  // hand-over checks above and below see the real state.
+  logic [WAYS-1:0] choice_valid;
   logic [WAYS-1:0] pending_ways;
   logic [WAYS-1:0] open_ways;
   logic [1:0]      victim_way;
@@ -356,13 +361,14 @@
   logic            victim_valid;
   logic            victim_dirty;
 
-  assign pending_ways = way_valid & way_pending;
+  assign choice_valid = way_valid | way_disable;
+  assign pending_ways = choice_valid & (way_pending | way_disable);
   assign open_ways = ~pending_ways;
 
   always_comb begin
     victim_found = 1'b1;
-    if (!(&way_valid)) begin
-      victim_way = !way_valid[0] ? 2'd0 : !way_valid[1] ? 2'd1 : !way_valid[2] ? 2'd2 : 2'd3;
+    if (!(&choice_valid)) begin
+      victim_way = !choice_valid[0] ? 2'd0 : !choice_valid[1] ? 2'd1 : !choice_valid[2] ? 2'd2 : 2'd3;
     end else if (!pending_ways[lru_way]) begin
       victim_way = lru_way;
     end else begin
@@ -371,7 +377,7 @@
     end
   end
 
-  assign victim_valid = way_valid[victim_way];
+  assign victim_valid = choice_valid[victim_way];
   assign victim_dirty = victim_valid & way_dirty[victim_way];
 
   // device request
diff -ru a/rtl/tag_path.sv b/rtl/tag_path.sv
--- a/rtl/tag_path.sv	2026-12-21 00:58:32.702392092 +0000
+++ b/rtl/tag_path.sv	2026-12-21 00:58:32.894183585 +0000
@@ -40,6 +40,7 @@
   output logic [WAYS-1:0]                      way_single_error,
   output logic [WAYS-1:0][TAG_PAYLOAD_W-1:0]   way_payload,
   output logic [1:0]                           lru_way,
+  input  logic [WAYS-1:0]                      way_disable,
 
   // correction register
   input  logic                                 correction_capture,
@@ -233,9 +234,13 @@
   end
 
   // pseudo-LRU victim: bit 0 picks the pair, bits 1 and 2 the way in it
+  // The walk is steered past a pair whose two ways are disabled and past a
+  // disabled way in the chosen pair. The stored bits are not changed.
   logic [2:0] lru_set_bits;
 
-  assign lru_set_bits = view_lru;
+  assign lru_set_bits[0] = (view_lru[0] & !(way_disable[3] & way_disable[2])) | (way_disable[1] & way_disable[0]);
+  assign lru_set_bits[1] = view_lru[1] ? !way_disable[1] : way_disable[0];
+  assign lru_set_bits[2] = view_lru[2] ? !way_disable[3] : way_disable[2];
   assign lru_way = lru_set_bits[0] ? {1'b1, lru_set_bits[2]} : {1'b0, lru_set_bits[1]};
 
   // state vectors
