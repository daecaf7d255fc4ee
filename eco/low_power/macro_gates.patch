--- a/design.json
+++ b/design.json
@@ -4,6 +4,7 @@
     "rtl/ioc_pkg.sv",
     "rtl/sync_2ff.sv",
     "rtl/clock_gate.sv",
+    "rtl/macro_clock_gate.sv",
     "rtl/tag_bank.sv",
     "rtl/data_bank.sv",
     "rtl/csr_port.sv",
--- a/rtl/data_bank.sv
+++ b/rtl/data_bank.sv
@@ -2,6 +2,8 @@
 
 module data_bank (
   input  logic         clk,
+  input  logic         scan_en,
+  input  logic         clock_enable,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -9,8 +11,17 @@
   output logic [127:0] read_data
 );
 
+  logic sram_clock;
+
+  macro_clock_gate u_clock_gate (
+    .clock       (clk),
+    .enable      (clock_enable),
+    .test_enable (scan_en),
+    .gated_clock (sram_clock)
+  );
+
   fakeram_256x128 u_sram (
-    .clk     (clk),
+    .clk     (sram_clock),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/data_slice.sv
+++ b/rtl/data_slice.sv
@@ -10,6 +10,7 @@
   input  logic              scan_en,
 
   // banks
+  input  logic [1:0]        bank_clock_enable,
   input  logic [1:0]        bank_enable,
   input  logic              bank_write,
   input  logic [7:0]        bank_address,
@@ -61,12 +62,14 @@
 
   for (genvar group = 0; group < 2; group++) begin : g_group
     data_bank u_bank (
-      .clk        (clk),
-      .enable     (bank_enable[group]),
-      .write      (bank_write),
-      .address    (bank_address),
-      .write_data (write_data),
-      .read_data  (bank_read_data[group])
+      .clk          (clk),
+      .scan_en      (scan_en),
+      .clock_enable (bank_clock_enable[group]),
+      .enable       (bank_enable[group]),
+      .write        (bank_write),
+      .address      (bank_address),
+      .write_data   (write_data),
+      .read_data    (bank_read_data[group])
     );
   end
 
--- a/rtl/guadiana_ioc.sv
+++ b/rtl/guadiana_ioc.sv
@@ -133,6 +133,7 @@
   logic                               tag_read_enable;
   logic [SET_W-1:0]                   tag_read_set;
   logic                               tag_write_enable;
+  logic [WAYS-1:0]                    tag_clock_enable;
   logic                               tag_write_correction;
   logic [SET_W-1:0]                   tag_write_set;
   logic [1:0]                         tag_write_way;
@@ -273,6 +274,7 @@
   logic                   drain_done;
 
   // data slices
+  logic [1:0]             bank_clock_enable;
   logic [1:0]             bank_enable;
   logic                   bank_write;
   logic [7:0]             bank_address;
@@ -395,6 +397,7 @@
     .tag_read_enable        (tag_read_enable),
     .tag_read_set           (tag_read_set),
     .tag_write_enable       (tag_write_enable),
+    .tag_clock_enable       (tag_clock_enable),
     .tag_write_correction   (tag_write_correction),
     .tag_write_set          (tag_write_set),
     .tag_write_way          (tag_write_way),
@@ -508,6 +511,7 @@
     .walk_writeback_way     (walk_writeback_way),
     .walk_writeback_addr    (walk_writeback_addr),
     .drain_done             (drain_done),
+    .bank_clock_enable      (bank_clock_enable),
     .bank_enable            (bank_enable),
     .bank_write             (bank_write),
     .bank_address           (bank_address),
@@ -533,6 +537,8 @@
   tag_path u_tag_path (
     .clk                    (core_clk),
     .reset                  (core_reset),
+    .scan_en                (scan_en),
+    .bank_clock_enable      (tag_clock_enable),
     .read_enable            (tag_read_enable),
     .read_set               (tag_read_set),
     .write_enable           (tag_write_enable),
@@ -755,6 +761,7 @@
     data_slice u_data_slice (
       .clk               (core_clk),
       .scan_en           (scan_en),
+      .bank_clock_enable (bank_clock_enable),
       .bank_enable       (bank_enable),
       .bank_write        (bank_write),
       .bank_address      (bank_address),
--- /dev/null
+++ b/rtl/macro_clock_gate.sv
@@ -0,0 +1,20 @@
+// Clock gate beside an SRAM macro
+
+module macro_clock_gate (
+  input  logic clock,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clock
+);
+
+  // An ICGx1 into the macro's 25 fF clock pin gives about 357 ps of slew at
+  // SS, past the 320 ps limit and the macro's tables, so the macros get the
+  // kit's largest gate.
+  ICGx8DC_ASAP7_75t_R u_icg (
+    .ENA  (enable),
+    .SE   (test_enable),
+    .CLK  (clock),
+    .GCLK (gated_clock)
+  );
+
+endmodule
--- a/rtl/pipe_ctrl.sv
+++ b/rtl/pipe_ctrl.sv
@@ -42,6 +42,7 @@
   output logic                                 tag_read_enable,
   output logic [SET_W-1:0]                     tag_read_set,
   output logic                                 tag_write_enable,
+  output logic [WAYS-1:0]                      tag_clock_enable,
   output logic                                 tag_write_correction,
   output logic [SET_W-1:0]                     tag_write_set,
   output logic [1:0]                           tag_write_way,
@@ -163,6 +164,7 @@
   input  logic                                 drain_done,
 
   // data slices
+  output logic [1:0]                           bank_clock_enable,
   output logic [1:0]                           bank_enable,
   output logic                                 bank_write,
   output logic [7:0]                           bank_address,
@@ -889,6 +891,14 @@
   assign p3_capture_entry = p3_walk ? writeback_entry : p3_writeback_entry;
 
   assign tag_write_enable = p3_tag_writing;
+
+  // tag clock gates
+  // A gate opens for a tag read in P1 and for a tag write of its way in P3.
+  // Both terms come from P1 and P3 flops, so the gate equals the bank enable.
+  for (genvar way = 0; way < WAYS; way++) begin : g_tag_clock
+    assign tag_clock_enable[way] = (p1_valid & p1_reads & !p3_tag_writing)
+                                 | (p3_tag_writing & (p3_tag_way == 2'(way)));
+  end
   assign tag_write_correction = p3_kind == OP_CORRECT;
   assign tag_write_set = p3_tag_set;
   assign tag_write_way = p3_tag_way;
@@ -961,6 +971,16 @@
     end
   end
 
+  // data clock gates
+  // A walk op opens both groups in P3, since its write-back way is decided
+  // in that cycle by the drain loop.
+  for (genvar group = 0; group < 2; group++) begin : g_data_clock
+    assign bank_clock_enable[group] = (p4_valid & p4_merge & (p4_way[1] == 1'(group)))
+                                    | (p3_valid & (p3_read | p3_write_store | p3_write_fill)
+                                       & (p3_way[1] == 1'(group)))
+                                    | (p3_valid & (p3_kind == OP_WALK));
+  end
+
   assign write_merged = p4_write;
   assign write_fill = p3_write_fill;
 
--- a/rtl/tag_bank.sv
+++ b/rtl/tag_bank.sv
@@ -2,6 +2,8 @@
 
 module tag_bank (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        clock_enable,
   input  logic        enable,
   input  logic        write,
   input  logic [6:0]  address,
@@ -9,8 +11,17 @@
   output logic [63:0] read_data
 );
 
+  logic sram_clock;
+
+  macro_clock_gate u_clock_gate (
+    .clock       (clk),
+    .enable      (clock_enable),
+    .test_enable (scan_en),
+    .gated_clock (sram_clock)
+  );
+
   fakeram7_128x64 u_sram (
-    .clk     (clk),
+    .clk     (sram_clock),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/tag_path.sv
+++ b/rtl/tag_path.sv
@@ -10,6 +10,8 @@
 (
   input  logic                                 clk,
   input  logic                                 reset,
+  input  logic                                 scan_en,
+  input  logic [WAYS-1:0]                      bank_clock_enable,
 
   // P1 read
   input  logic                                 read_enable,
@@ -205,12 +207,14 @@
     assign bank_enable = write_enable ? bank_write : read_enable;
 
     tag_bank u_bank (
-      .clk        (clk),
-      .enable     (bank_enable),
-      .write      (bank_write),
-      .address    (write_enable ? write_set : read_set),
-      .write_data (write_word),
-      .read_data  (read_word)
+      .clk          (clk),
+      .scan_en      (scan_en),
+      .clock_enable (bank_clock_enable[way]),
+      .enable       (bank_enable),
+      .write        (bank_write),
+      .address      (write_enable ? write_set : read_set),
+      .write_data   (write_word),
+      .read_data    (read_word)
     );
 
     tag_ecc_check u_check (
